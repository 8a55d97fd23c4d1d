.. ---------------------------------------------------------------------------
.. R13_top_respin.rst : top around the re-spun partition
.. ---------------------------------------------------------------------------

R13 Top around the re-spun partition
====================================

The re-spun partition is 60 um taller, and the top's floorplan follows it
(die 3,060.38 x 1,849.60 um, 5.66 mm2). The top's runs are listed below, with
the extracted slack at the end of the flow (slow setup, fast hold, in ns).

===  ==========================================  ======  =====  ============================
run  change                                      setup   hold   finding
===  ==========================================  ======  =====  ============================
a    new RTL, flow as signed off                 -0.500  0.029  ``scan_out[5]`` and rangers
b    repeaters in the partition channels         -1.797  0.077  repeaters in reverse order
c    repeaters inserted east to west             +0.098  0.076  flat shift -0.145
d    clk reset synchronizer in a middle region   +0.112  0.063  sign-off: four failures
e    repeaters every 200 um in the clock tree    -0.243  0.075  insertion delay 8.3 ns
f    repeater on clock wires over 800 um         -0.175  0.081  reset multiplexer 0.57 mm off
g    multiplexer in the synchronizer's region    +0.166  0.082  signed off (R14)
===  ==========================================  ======  =====  ============================

In run a the repair took one clk chain end from partition 3's east edge up
through the context channel (``scan_out[5]`` at -0.500 ns), where the other
seven went straight west through the channels between partitions. The repair
works on its worst end, stalled there, and left the rangers' adders at up to
-0.481 ns::

    (-0.500, 'u_part3', 'scan_out[5]')
    (-0.481, 'u_rcu.u_lane0.u_ranger.half_q[0]', 'u_rcu.u_lane0.u_ranger.background_half_q[21]')

Four repeaters now stand in the east side band and the three channels,
level with each chain's pin. In run b ``insert_buffer -net`` put each new
buffer next to the loads rather than the driver, so the chain ran east and
back. With the order fixed (run c) every chain end and ranger path closed.

Flat timing of run c then failed in shift mode: ``rst_n`` reaches partition
3's reset tree through the test-mode multiplexer within one clk period, and
the synchronizer stood at the west end, 2 mm from the port and 2.5 mm from
partition 3::

    flat: shift  slow  setup wns   -0.145 ns  tns     -7.993 ns

A region of 200 um in the middle of the context channel, above the port,
took it to +2.375 ns (run d). Run d's whole sign-off failed four checks:

* ``antenna``: two long met2 wires into partition inputs (ratios 407.78 and
  436.19 against 400). The partition's abstract gives the gate area at met3,
  so the router counted no gate against a met2 wire at the pin. The top now
  reads a copy of the LEF with the gate areas on every layer.
* ``electrical``: partition outputs at up to 0.698 ns against 0.5 ns, which
  the partition's SDC now holds (R12), and one tap's first clock wire of
  1.9 mm (0.548 ns).
* ``lvs`` and ``levels``: the run began before the partition's own sign-off
  had judged its GDS.
* ``drc``: two ``ct.1_b`` (mcon length) at (1192.67, 700.65). The rebuilt
  layout of run g passed ``drc``, and the cause was not found.

Repeaters every 200 um along the clock tree (run e) took the insertion delay
to 8.3 ns and were dropped. Run f repeated only clock wires over 800 um,
which cut the tap's wire to 48 um, but the repair then left the path from
the synchronizer to partition 3's ``rst_n`` at -0.175 ns, because the
test-mode multiplexer behind the synchronizer stood 0.57 mm west of it. The
synchronizer's region now also holds the cells that its registers drive
(run g).

Run g's own checks: flow check 11 passed, floorplan check passed,
equivalence of the top PASS, scan shift of all nine chains PASS, flat timing
in both modes PASS (func setup +0.166, hold +0.010 ns at the fast corner;
shift setup +1.962 ns), budgets PASS at both corners.
