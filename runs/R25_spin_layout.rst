.. ---------------------------------------------------------------------------
.. R25_spin_layout.rst : first layouts of the second spin
.. ---------------------------------------------------------------------------

R25 First layouts of the second spin
====================================

The spin's levels were built in a development build (``build/lp``) with the
make rules of release 1, the spin's settings, constraints and stage
scripts, and the patched sources of ``spin/``. Three runs decided the
floorplan, the top's spares and the top's trunk. Slack is the flow's own,
at the slow corner.

===  =========================================  =======  =======  ==========================================
run  sources and change                         part GR  top GR   finding
===  =========================================  =======  =======  ==========================================
a    both ECOs folded, SRAM ``clk0`` gated,     +0.327   +0.091   top floorplan check: 7,719 of 7,731 scan
     spares with flops at the top                                 flops on chains; flat timing: spare flop
                                                                  clock pins unclocked
b    top spares gates only; a script to take   +0.327   +0.136   every level check passes
     the builder's buffers off the top's trunk
c    48 partition gates (spin RTL)              +0.350   +0.136   every level check passes
===  =========================================  =======  =======  ==========================================

Run a synthesized the folded RTL to 20,049 cells. The partition's outline,
which now counts 201 spares at 60%, came out 703.1 x 571.2 um, and the top's
die 3,060.4 x 1,876.8 um (5.744 mm2). The partition routed without a router
violation. At the top, the spare flops stand on no scan chain, which the
top's floorplan check does not allow::

    FAIL   scan_coverage          7719 of 7731 scan flops on chains

and flat timing listed their clock pins, tied low, as unclocked. The top's
spares are gates only from run b on.

The top's trunk runs from the port through four ``clkbuf_16`` to a tap above
each partition's clock pin. The tree builder had buffered three of the
trunk's own nets again (``clkbuf_0_clk`` at the port and one on each of the
root and east branch nets). Every sink of ``clk`` lies below those buffers,
so they add insertion delay and power and no balance. Before the change the
partitions' clock pins were reached through seven buffers::

    clkbuf_0_clk                    0.242
    clk_trunk_root                  0.542
    clk_trunk_riser                 1.026
    clkbuf_leaf_0_clk_trunk_root    1.428
    clk_trunk_west                  1.839
    clk_tap_0                       2.232
    clkbuf_leaf_0_clk_tap_0         2.589   (u_part0/clk at 2.596 ns)

Runs b and c called ``remove_buffers`` on such buffers after the tree was
built. The call was not checked in these runs. In run a of R27 the script
found one buffer on the trunk, the one at the clock port, and the layout
tool refused to remove it as a port buffer (``tools/README.rst``, section
5).

The routed top of that run still had the builder's buffers in pairs on the
trunk's nets, and the script was dropped: the spin's top builds its tree
with release 1's script. Its insertion falls only by the partition's
shorter one (run R27).

Run c carried the partition's 48 gates. Synthesis gave 19,887 cells with 74
gates, and every check of the level passed on the routed databases::

    PASS   utilization              59.35% of 388683 um2 (cells and taps), limits 59.2% to 60.0%
    PASS   clock_gates              74 gates, every test enable on scan_en
    PASS   clock_gates              125 gates, every test enable on scan_en
    SCAN PASS  (partition: 8 chains of up to 469 flops; top: 9 chains of up to 2,831)
    XCHECK PASS, APB_RESET PASS, flow_check 11 passed (both levels)
    flat: func   slow  setup wns    0.047 ns     flat: shift  slow  setup wns    2.140 ns
    flat: func   fast  hold  wns    0.099 ns     flat: shift  fast  hold  wns    0.101 ns
    budgets: 2552 port checks, 0 violated (slow and fast)
    derive_budgets: PASS one set holds in all 4 instances

The partition's budgets were derived again from run c's four placed
partitions (``make lp-derive-budgets``). Every group keeps release 1's
budget with time to spare in all four instances at both corners:

=======================  ======  =========  =====  ======  =========  =====
group                    setup   worst use  spare  hold    least use  spare
=======================  ======  =========  =====  ======  =========  =====
front-end inputs         4.500   3.886      0.614  -0.250  0.068      0.318
configuration inputs     5.000   3.955      1.045  0.000   0.367      0.367
context inputs           5.000   3.781      1.219  0.000   0.331      0.331
context outputs          5.000   1.597      3.403  0.000   0.058      0.058
row outputs              6.500   5.687      0.813  0.000   0.275      0.275
status outputs           5.000   2.049      2.951  0.000   0.191      0.191
reset input              5.000   4.399      0.601  0.000   1.022      1.022
test inputs              5.000   2.623      2.377  0.000   0.357      0.357
test outputs             7.000   6.414      0.586  0.000   0.307      0.307
=======================  ======  =========  =====  ======  =========  =====

The worst flat path in ``func`` is the reset synchronizer's release into a
partition's accumulator registers (``rst_n``), at +0.047 ns.

Not run here: sign-off (runs R26 and R27).
