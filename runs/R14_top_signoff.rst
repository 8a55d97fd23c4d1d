.. ---------------------------------------------------------------------------
.. R14_top_signoff.rst : top signs off after the re-spin
.. ---------------------------------------------------------------------------

R14 Top sign-off after the re-spin
==================================

Run g of R13 was signed off whole with ``--record`` after the partition's
own sign-off of R12 had judged its GDS. ``signoff run signoff/dpu_top.toml``
gave SIGNOFF PASS with 30 checks, the antenna, electrical, LVS, levels and
DRC checks included. The excerpt is ``excerpts/dpu_top_signoff.txt``.

=============================  ==================  ==================
figure                         R09 (frozen)        R14
=============================  ==================  ==================
setup slack                    +0.241 ns           +0.265 ns
hold slack                     +0.102 ns           +0.084 ns
shift setup, slow              +1.961 ns           +4.033 ns
clock slew at typical          110 ps (limit 150)  134 ps
port skew, ``clk``             0.149 ns            0.375 ns (limit 0.5)
power, workload run            173.3 mW            186.0 mW
static drop, edge feeds        0.367% (R10)        0.392% VDD, 0.384% VSS
flat timing, func              +0.076 / +0.039     +0.166 / +0.010
flat timing, shift             +0.040 / +0.039     +1.962 / +0.010
budgets                        pass                pass, four instances
synthesized cells              16,486              16,947
die                            3,060.38 x 1,787.04 3,060.38 x 1,849.60
mutants                        n/a                 28 of 30, control 17 of 20
=============================  ==================  ==================

The port skew of ``clk`` rose to 0.375 ns, from the waveform pipeline's east
stage, which the tree reaches last. Flat hold at the fast corner is
+0.010 ns, on ``fe3_data`` into partition 3's sample register, the least
margin of the design.

Five mutants survived, none of them a logic change that a run can see: the
lost resets of ``accept_q`` and ``visits_q``, whose registers are written
again before they are read after any reset; the ranger's subtract
condition stuck at 1, which writes the same difference again in later
states; the APB slave's capture condition stuck at 1, which reloads the
fields with the values that a master holds through the access; and the
tracker's update condition stuck at 1, which compares a bin that has not
grown with the peak value that it cannot exceed.
