.. ---------------------------------------------------------------------------
.. R29_top_clock.rst : the spin's top clock tree, cause and attempts
.. ---------------------------------------------------------------------------

R29 Clock tree of the spin's top: cause and attempts
====================================================

Release 2.0's top (run R27, commit fecaea1) reaches its registers at a mean
of 5.117 ns at the slow corner, with 17 tree levels. This run found why,
and then built release 2.1's tree stage (``flow/spin/top_b_clock_tree.tcl``)
in 30 attempts on the new top's placed database, each judged at the tree
stage. The stages before the tree were release 2.0's: the new top's placed
DEF was byte for byte release 2.0's. The 24 spare registers came after
these attempts, and add 24 sinks to the tree.

1. Cause, on release 2.0's routed top
-------------------------------------

``flow/spin/clock_tree_report.tcl`` traced the tree of ``build/lp/top``'s
final database with the flow's SPEF and the partition's slow view, at the
slow corner without derates. Sign-off's 5.117 ns and 0.741 ns are the mean
and range of arrival over the top's 7,633 clk registers; with sign-off's
own extraction the script gives the same 5.117 ns, and 5.031 ns with the
flow's.

- The trunk has nine stages on every path to a partition's clock pin, not
  the five designed. The tree builder added four buffers on each path: one
  at the port (``clkbuf_0_clk``), two after the riser
  (``clkbuf_0_clk_trunk_root_net`` and a leaf after it, 0.77 to 1.53 ns
  together, with 0.292 ns slew at the second one's input), one after a
  branch point or tap, and one after each tap. They take about 1.71 ns of
  the 2.965 ns at ``u_part0/clk``.
- The partitions' clock pins arrive at 2.750 to 2.965 ns, 0.216 ns apart.
  The partition's view adds 2.05 to 2.07 ns of insertion, so its registers
  are reached at 4.80 to 5.03 ns.
- The builder balanced the top's registers to those of the partitions
  (its log: "partition insertion delay 1.75569 to 2.00268 ns", path depth 9
  to 17). 6,646 of the 7,633 registers sit behind one of 109 clock gates,
  which come at levels 12 to 14, so the gated branches reach depth 17, and
  the builder delays the ungated registers (APB end, waveform) to depth 16
  and 17 to meet them.

=====================================  ======  =====  ======  =====  =====
sink group                             sinks   depth  mean    min    max
=====================================  ======  =====  ======  =====  =====
partition clock pins                   4       9      2.847   2.750  2.965
SRAM ``clk0``                          8       15-17  5.069   4.805  5.368
SRAM pin registers                     608     15-17  5.085   4.831  5.465
rangers                                2,868   15-17  5.013           5.334
context lanes                          2,091   15-17  4.962           5.445
APB end (``u_apb``, ``u_regs``)        361     16-17  4.986   4.824  5.068
waveform (``u_wave``)                  288     16     5.036   4.976  5.084
other, mostly the depth FIFO           1,417   15-17  5.158           5.357
=====================================  ======  =====  ======  =====  =====

So the trunk's added buffers set the partitions' pins late, the partitions'
insertion sets the balancing target at about 4.9 ns, and the gated branches
set the depth.

2. Attempts
-----------

Each attempt ran the tree stage alone on the same placed database
(``make lp-b-top-clock_tree``, or the stage script on that database, 8
threads). The figures are the flow's, read on the stage's database: the
placement estimate, at the slow corner, with the SDC's 5% late derate.
"Mean" and "range" are over the top's clk registers, "with partitions"
adds the partitions' registers (clock pin and the view's insertion). On
release 2.0's own tree stage the same reading gives 5.215, 0.604 and
0.741 ns, where sign-off gave 5.117 and 0.741 ns on its routed layout.

=====  ==================================================  ======  ======  ============  ==========
run    tree stage                                          mean    range   with          partition
                                                                           partitions    pins
=====  ==================================================  ======  ======  ============  ==========
r20    release 2.0's tree stage                            5.215   0.604   0.741         2.91-3.13
1      five-stage trunk; builder on the tap nets (with     5.58*   --      --            2.36-2.38
       the partition pins) and the gate nets
2      each pin alone on its tap, a column root beside     5.07*   --      --            1.94-1.95
       it; gate trees first, then the columns'
3      as 2 in one build; gates moved up the tree          4.72*   --      --            1.94
4      no net list: the builder from the port, trunk       5.05*   --      --            2.10-2.32
       nets under dont_touch
5      builder on the tap nets, pins off during the        3.91*   --      --            1.98-2.80
       build
6      as 5, each pin alone on its tap with a column       4.212   1.455   1.455         1.94-1.95
       root; gates moved up against the column's
       ungated registers
7, 8   as 6, leaves moved up too, or gates aimed at the    4.31*-  --      --            1.94
       partitions' registers                               4.34*
11     gate trees first, then the builder on the tap       4.788   0.685   1.188         1.94
       nets with them as sinks
12     as 11, with a gate root and a column root beside    4.558   1.015   1.246         1.94
       each tap, delay cells to meet the later root
13     as 12, gates moved to the middle of their           4.721   0.922   1.327         1.94
       registers
16     gates reached by designed nets (a buffer per        4.372   0.920   1.097         1.94
       group of gates), every branch within 0.35 ns
       of the latest by delay cells
18     as 16, groups formed by place (run 16 had a         4.304   0.888   1.038         1.94
       fault that mixed far gates in one group)
19     as 18, gates spread over 400 um moved               4.359   1.425   1.425         1.94
20     as 18, the deepest gates' groups on the tap         4.411   0.912   1.163         1.94-2.20
21     as 18, window 0.30 ns                               4.331   0.865   1.042         1.94
23     as 21, repeaters on long clock wires before the     4.658   0.314   0.909         1.94
       branches are balanced
24     as 23, the north SRAMs' gate groups on a root of    4.377   0.311   0.646         1.94
       their own
25     as 24, window 0.50 ns                               4.204   0.510   0.645         1.94
a      run 25 with the spare registers, hooks and the      4.266   0.553   0.725         1.94
       final stages (sign-off run R30a)
26     as a, window 0.40 ns, and no delay cell for a       4.255   0.553   0.725         1.94
       branch within half a cell of the window
27     as 26, the window counted from the latest branch    4.279   0.543   0.725         1.94
       before any delay cell
28     as 27, window 0.50 ns                               4.176   0.744   0.744         1.94
29     as 27, gates 250 um or more from the middle of      4.368   0.638   0.819         1.94
       their registers moved there
30     as 27, the groups of the deepest gates (over        4.204   0.526   0.662         1.94-1.95
       1.15 ns behind the gate) on a root of their own
=====  ==================================================  ======  ======  ============  ==========

The means marked * are over every register clock pin at the top, pclk's
82 (at 0.69 ns) included, as the stage then printed them; the range was
not read in those runs.

Runs 9, 10, 14, 15, 17 and 22 were faults or repeats: moves chosen on one
timing (9), run 6 again (10), every branch brought to the latest, whose
goal rose each round as delay cells overshot (14, 17: mean 5.28 ns), a
gate-group fault found (15), and the SRAMs' own clock pins left out of
the branch means, which changed nothing (22).

What decided the stage:

- The builder, given nets to build on (``-clk_nets``), leaves the trunk
  alone but does not balance the trees behind the clock gates against the
  rest, so gated branches came 1.1 to 1.5 ns late (run 1). Without the
  list it buffers the trunk again, dont_touch on the nets or not (run 4).
  With the gate trees built first, it balances against them, but every
  column then waits for its slowest gate, 4.5 to 5.0 ns (run 11).
- With a partition's clock pin on a net it builds on, the builder puts the
  pin behind two of its own buffers (0.49 ns from the tap). The pins are
  therefore taken off the tap nets for the build and put back after it,
  and roots beside each tap take every other sink, so that each tap
  drives its pin and its roots over the same short wire. Without them the
  slew repair put repeaters before the pins (run 5).
- The slowest branches are the gates whose registers lie far apart: the
  depth FIFO's entries, 42 registers over 700 um of the east strip beside
  the SRAMs, 1.3 to 1.7 ns from the gate, and the north SRAMs' pin
  registers, 1.2 to 1.4 ns from the gate's output. Moving gates to the
  middle of their registers made others later (runs 13, 19).
- Reached by designed nets, the gates come 0.7 to 1.4 ns after the tap.
  A root of their own for the north SRAMs' gate groups took the latest
  branch from 4.82 to 4.58 ns (runs 23, 24).
- Repeaters on long clock wires must come before the branches are
  balanced: added after, they made the SRAM pin registers 0.3 ns late
  (runs 21, 23).
- A delay cell adds 0.2 to 0.3 ns at the slow corner, so a window under
  about 0.3 ns overshoots and the goal climbs (runs 14, 17). A window of
  0.5 ns leaves the earliest branches up to 0.5 ns early, which lowers the
  mean (run 25 against run 24).

Run a, run 25's stage on the new top with its spare registers, was routed
and signed off (R30a): sign-off read a mean of 4.236 ns and a top skew of
0.765 ns, so the routed layout adds about 0.21 ns to this estimate's
range. Its budgets failed on 12 outputs of ``u_part2`` (``ctx_store_data``,
0.089 ns short at the slow corner), whose capturing registers in lane 2's
store group had taken three delay cells (+0.64 ns). Runs 26 to 30 follow
from that:

- A branch within half a delay cell of the window's floor gets no cell,
  and the window counts from the latest branch before any cell, so the
  goal no longer climbs (runs 26, 27). Lane 2's store group then took two.
- The stage times the partitions' outputs at their min budgets during its
  hold repair, with the slow view's insertion, which the flow had left to
  the partition's view.
- The depth FIFO's 30 gates, whose registers spread over 700 um of the
  east strip, were the latest branch (4.64 ns). Moving them to the middle
  of their registers made them later (run 29); a root of their own took
  the latest branch to the north SRAMs' (4.61 ns, run 30).

Run 30's stage is the one release 2.1 builds. It adds no delay cell ahead
of a partition, and none on the tap nets: the top's registers come after
the partitions' (3.94 ns here). Sign-off's figures for the routed layout
are in run record R30.
