.. ---------------------------------------------------------------------------
.. R24_power_report.rst : release 1.1 power by unit, register group and tree
.. ---------------------------------------------------------------------------

R24 Power report of release 1.1
===============================

``flow/spin/power_report.py`` was run on the sign-off power results of release
run R23 (``dpu_part-metal`` and ``dpu_top-metal``): the per-instance power of
the workload at the typical corner, the workload's pin activity and each
level's final netlist, with the SRAM's typical Liberty at the top. It reads
these files only and changes nothing. The activity gives transitions per
second and the share of time high. Its ``clk`` entry is 2.15982e8 transitions
a second, which is two edges in every cycle at 107.99 MHz. The partition's
activity is that of instance ``u_part0``. Both reports add up to R23's
figures (24.131 mW for the partition, 51.915 mW of top instances and
188.437 mW for the top's figure).

1. Partition by unit
--------------------

Cells that the flow named (repair buffers, synthesized logic) are counted
with the first named unit that their output reaches.

=======================  =====  ========  =========  ======
unit                     cells  internal  switching  total
=======================  =====  ========  =========  ======
clock tree                 308     3.111      4.345   7.456
g_pixel[].u_accumulator   7752     5.928      0.976   6.904
g_pixel[].u_filter        3982     2.182      0.806   2.988
g_pixel[].u_rate          3214     2.248      0.239   2.487
g_pixel[].u_tracker       2915     0.908      0.199   1.107
u_shot                     587     0.940      0.135   1.075
u_swap                     913     0.772      0.008   0.781
g_pixel[].u_context        696     0.752      0.009   0.760
u_lookup                  1580     0.303      0.124   0.427
u_config                   215     0.105      0.000   0.105
=======================  =====  ========  =========  ======

Leakage is 0.1 uW in all. A flop's clock pin takes 19.9 fJ an edge
(``sdfxtp``) to 23.6 fJ (``sdfrtp``), taken from flops whose D, Q and scan
data never moved. With its share of the leaf buffer, an ungated flop costs
6.86 uW on average, which confirms the 7 uW of the plan.

2. Partition register groups
----------------------------

The six groups of the plan are listed below (mW, a partition). Q is the mean
toggles of a bit in a cycle. No group is gated.

=========================  =====  =====  =========  =======
group                      flops  power  clock pin  Q/cycle
=========================  =====  =====  =========  =======
``product_q``                352  1.703      1.510   0.1260
``count_q``, ``moment_q``    192  0.991      0.979   0.0112
context settings             152  0.750      0.750   0.0007
``step_q``                   144  0.659      0.618   0.0574
``rate_q``                   144  0.736      0.734   0.0017
``gate_start_q``              80  0.343      0.343   0.0000
=========================  =====  =====  =========  =======

The existing gates serve the histogram bins (16 gates of 64 flops, enable
duty 0.0637, bin 0 0.0250) and the configuration (10 gates, 142 flops), whose
enables never opened in the workload. The bins' 1,024 flops cost 0.344 mW.

3. Clock networks
-----------------

The partition tree has five levels to its leaves. Its 124 ungated leaf
buffers take 5.435 mW of the network's 7.456 mW.

====================  =====  ======  ==================
level                 cells  mW      first
====================  =====  ======  ==================
1 to 4                   30   0.678  ``clkbuf_0_clk``
5                        18   0.991  ``clkbuf_5_0__f_clk``
gates                    26   0.084
behind gates             18   0.063
leaf buffers            124   5.435
leaf buffers, gated      92   0.205
flop clock pins        3767  12.683  (0.269 gated)
====================  =====  ======  ==================

The top tree is 14 levels deep. Its trunk (``clkbuf_0_clk``, the root, riser,
east and west trunk buffers and four taps, levels 1 to 6) takes 0.454 mW, the
distribution below the taps (levels 7 to 14, 162 buffers) 3.677 mW, the 87
ungated leaves 2.503 mW, and 117 gates with 484 buffers behind them
1.526 mW, in all 8.161 mW. The top's flops take 7.189 mW at their clock pins,
2.293 mW of it behind gates.

4. Top by unit and the SRAMs
----------------------------

The top's own cells take 27.9 mW. The waveform pipeline is the largest part
of it: 288 stage flops whose bits toggle in half the cycles, and the
repeaters of the 144-bit bus.

=====================  ======  ======
unit                   cells   total
=====================  ======  ======
SRAMs (Liberty)             8  24.008
``u_wave``               2273  11.264
clock tree                860   8.161
``u_regs``               3023   1.723
``u_rcu`` lanes, four   17395   5.075
ports                     403   0.596
``u_depth_fifo``         3511   0.407
=====================  ======  ======

The Liberty charges 13.8084 pJ on every edge of ``clk0`` under all four
``csb0``/``web0`` conditions. Every bank sees two edges a cycle, which gives
2.9824 mW, and with 17.7 uW of leakage 3.001 mW a bank. ``clk1`` never
toggles. ``csb0`` is low in 6.37% of the time in every bank, so a bank is
selected in 6.37% of the cycles, below the 9% that the plan allowed. A gate
open only in those cycles leaves 0.190 mW a bank and saves 2.792 mW.

5. Verdict and expected savings
-------------------------------

Review item DR-47 is confirmed. The 8.0 mW a SRAM is 3.001 mW from the
Liberty and the 5 mW of the limits, and the sum 4 x 24.131 + 8 x 8.001 +
27.91 = 188.44 mW is R23's figure. Gating ``clk0`` saves 22.3 mW (8 x 2.792,
less about 0.03 mW for eight gates). The top would then be 166.1 mW with
release 1.1's partitions, so each partition must still save at least
1.5 mW to reach 160 mW.

Review item DR-50 is confirmed with two corrections. The six groups hold
1,064 flops, not about 1,070, because ``step_q`` has 144 flops a partition,
not 152. Their clock pins take 4.93 mW and their leaf share 2.19 mW, which
gives 7.1 mW if every gate stayed shut. Every group but the sums is open in
at most 10% of its cycles, and the sums in 2% to 21%.

The savings below take each gate's open share from the registers that decide
when its group loads or is read, at least the busiest of them and at most
their sum. The saving counts the leaf share, which assumes that the leaves
are clustered behind each gate, and one gate a macropixel at 3.24 uW.

=================================  ==========  ==============  =============
item                               open share  saving a copy   at the figure
=================================  ==========  ==============  =============
SRAM ``clk0`` gates (8)            0.0637      2.792 mW        22.3 mW
``product_q``                      0.026-0.101 1.95-2.11 mW    7.8-8.4 mW
count and moment sums              0.020-0.210 1.08-1.35 mW    4.3-5.4 mW
context settings                   0.0194      1.02 mW         4.1 mW
``step_q``                         0.0039      0.89 mW         3.6 mW
``rate_q``                         0.019-0.023 1.00 mW         4.0 mW
``gate_start_q``                   0.0194      0.46 mW         1.9 mW
six groups                                     6.40-6.83 mW    25.6-27.3 mW
shorter top trunk                              at most 0.45 mW
=================================  ==========  ==============  =============

The six groups bring the partition to between 17.3 and 17.7 mW on this
estimate, against the 20.5 mW goal. Without the leaf share they save 4.7 mW.
A shorter trunk can save no more than the 0.454 mW that the trunk takes now.
The top's larger clock costs are the distribution below its taps (3.68 mW)
and its leaves.

6. Not checked
--------------

No layout, timing or power run was made. The savings are estimates from
release 1.1's activity, and the gates' effect on the tree, the read capture
and the SRAM pin checks is not timed here. The open shares of the planned
gates rest on the registers named in the reports (``moment_hit_q`` for
``product_q``, ``u_shot.lookup_q[2]`` for the rate update, and
``u_swap.load_valid_q`` for a context load), not on an enable that exists
yet. The activity has no joint statistics of bits, so the count and moment
sums' upper bound is a sum of their step registers' duties. A shorter trunk
needs a new tree before its saving can be measured. The SRAM power rests on
the typical Liberty alone and is an estimate. The partitions at the top are
counted from the partition's own run of ``u_part0``, as sign-off does.

The reports were written by ``make power-report-11``, which reads the
sign-off folders of ``dpu_part-metal`` and ``dpu_top-metal`` and writes
``build/power/dpu_part-metal.txt`` and ``build/power/dpu_top-metal.txt``. The
script stops with an error on any line of its inputs that it cannot parse,
and it was seen to do so on an activity file with a cut line.
