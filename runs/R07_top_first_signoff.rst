.. ---------------------------------------------------------------------------
.. R07_top_first_signoff.rst : first routed top and its whole sign-off
.. ---------------------------------------------------------------------------

R07 First routed top and its whole sign-off
===========================================

The first global route of the top, with the planned 140 um context channel,
overfilled 45% of the die: the placed top cells took about 550,000 um2 with
repair buffers, against the plan's 230,000 um2, and 7,529 nets crossed the
SRAM rows. The channel was raised to 240 um, the port strip, partition band
and north band were closed to the placer, and only the bank and waveform
regions were kept. Global routing then left no edge over its raw capacity, and
detailed routing ended with no violation. The change was reviewed (design
review, section 2).

The first whole sign-off of the routed top failed seven groups.

::

   FAIL  structure    6 constant outputs, 2 unread inputs not listed
   FAIL  electrical   4 pins over 0.5 ns at ss; load_slew13672/X 0.5466 ns
   FAIL  equiv        8 of 1472 macro inputs differ: u_part0/scan_in[0] ...
   FAIL  rtl          the same macro inputs
   FAIL  lvs          1 macros differ from their own GDS files: dpu_part
   FAIL  drc          29 rule types, all inside dpu_part
   ERROR record       runs/signoff.csv has no row for dpu_top

The constant outputs are the reserved depth bits 47:42 and the unread inputs
``paddr[1:0]``, both listed with their reasons. The partition's scan inputs
are rewired by the top's stitching and are now held in the equivalence
checks' functional mode. The GDS merge had dropped the partition's cell
instances, which caused the LVS and DRC faults; the merged partition now
equals its own GDS. The slew faults came from a weak delay cell that hold
repair left on 128 um of wire and from a route twice the length of its gap,
and are fixed by the post-route repair stage of R09.
