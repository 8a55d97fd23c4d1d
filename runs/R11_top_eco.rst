.. ---------------------------------------------------------------------------
.. R11_top_eco.rst : the top around the ECO'd partition
.. ---------------------------------------------------------------------------

R11 Top after the partition ECO
===============================

The top was put around the ECO'd partition of run R06 with its own sign-off
configuration, ``signoff/dpu_top_eco.toml``. It takes the partition's views
from ``build/part_eco/views``, the partition's RTL, testbench and cases from
the patched copy, and keeps the locked limits of the top. The figures below
are for the partition build whose GDS the partition ECO's whole sign-off
judges (``build/part_eco/final.gds``, SHA-256 beginning ``259ff459``).

The top was first left as it signed off, and only its stream was merged
again with the ECO'd partition's GDS. ``make budgets`` passed on it, and so
did the top's own sign-off timing, but flat timing failed in shift mode::

    flat: shift  slow  setup wns   -0.063 ns  tns     -1.407 ns
    FAIL setup slack -0.063 ns in shift at slow
    Startpoint: rst_n (input port)
    Endpoint: u_part1/u_config.g_entry[6].g_threshold.threshold_q[8]$_DFF_PN1_
              (recovery check against rising-edge clock clk)

In shift mode ``test_mode`` takes ``rst_n`` through one multiplexer to the
partitions' resets, bounded to one clk period from the port. The path was
+0.040 ns on the signed-off levels. The top's share (6.224 ns to the pin of
``u_part1``) did not change, but the ECO's nets in the lookup loaded the
partition's reset tree (``rebuffer880``, 31 loads, 0.166 to 0.183 pF), and
the partition's share grew from 3.264 to 3.365 ns. The partition's own
sign-off cannot see it, since its shift budget on ``rst_n`` is 40% of the
scan period, and the top's sign-off cannot either, because the setup arc of
the partition's Liberty view on ``rst_n`` already subtracts the partition's
clock latency, which ``-ignore_clock_latency`` then leaves out. Depending on
the partition's layout the miss moved between 34 and 78 ps during its
closure.

The fix is one ECO stage on the signed-off top,
``flow/eco/top_reset_repair.tcl`` (``make top-eco``). It follows the buffer
tree of ``rst_n`` to the test-mode multiplexer and on to each partition's
``rst_n`` pin and sizes every single-drive buffer on those paths to
``buf_2``. Five ``clkbuf_1`` were resized (``load_slew18132``,
``load_slew20920`` before the multiplexer and ``load_slew18121``,
``rebuffer20414``, ``rebuffer20449`` after it), and ``load_slew18132`` moved
one row up to fit. Eight nets were routed again with no router violation and
no antenna violation, and fill was laid again. The functional reset's worst
removal slack through these cells, at the fast corner, went from 0.693 to
0.641 ns (``u_regs.gate_width_q[4]``). The worst shift path is now
``u_part2``'s, which has no single-drive buffer left on its way.

The table below compares the top as signed off with the ECO stage, both
around the same ECO'd partition, from ``flow/top/flat_timing.tcl`` and
``flow/top/budgets.tcl`` (``make top-eco-flat-timing top-eco-budgets``
after the stage), and the same scripts on the signed-off top's netlist and
SPEF before it. The first column is the signed-off design before the
partition ECO (``make flat-timing budgets``).

=================================  ===============  ================  ================
figure                             before the ECO   frozen top, ECO   top ECO stage,
                                                    partition         ECO partition
=================================  ===============  ================  ================
flat setup, func, slow             +0.076 ns        +0.004 ns         +0.004 ns
flat hold, func, fast              +0.039 ns        +0.061 ns         +0.061 ns
flat setup, shift, slow            +0.040 ns        -0.063 ns         +0.046 ns
flat hold, shift, fast             +0.039 ns        +0.061 ns         +0.061 ns
budgets, four instances            pass             pass              pass (2,552 checks)
cells resized, moved               n/a              0, 0              5, 1
=================================  ===============  ================  ================

The worst functional path (+0.004 ns) lies inside the partition
(``flagged_count_q[13]`` to ``peak_q[1]``), as in every instance.

The sign-off's frozen check compares the layout with the signed-off top's
DEF and passes: ports, pins, pin order, outline, clock tree and logic are
unchanged, and the netlist and placement differ only in the five buffers
listed under ``except``. It counted 5 cells resized, 1 moved and 13 nets
rerouted, none added or removed, of 30,257 placed cells.

The whole sign-off of ``signoff/dpu_top_eco.toml`` was then run with
``--record`` (``taskset -c 0-13``, ``-j 14``), after the partition ECO's own
whole run had passed on the same partition GDS. It ended as follows::

    PASS  frozen       9 of 9 items passed, 320 s
    PASS  lvs          11 of 11 items passed, 956 s
    PASS  drc          3 of 3 items passed, 1622 s
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dpu_top-eco: 31 passed; not applicable: rebuilt, faults, record

The top's main figures from that run are listed below beside the signed-off
top's (run R09).

=============================  ============  ============
figure                         dpu_top       dpu_top-eco
=============================  ============  ============
setup slack, func, ss          +0.241 ns     +0.241 ns
hold slack, ff                 +0.102 ns     +0.102 ns
setup slack, shift, ss         +1.050 ns     +1.154 ns
clock slew                     110 ps        110 ps
power, workload                173.3 mW      176.0 mW
cells of both levels           79,817        85,161
DRC, router violations         0, 0          0, 0
mutants killed, all            100%          90%
=============================  ============  ============

The top's sign-off times the partition by its Liberty view, so its slack
leaves out the partition's inside, and flat timing above is the figure for
both levels. The static drop was 0.378% in this run against the top's share
of 1.5%, with supplies fed at the strap ends listed in
``signoff/dpu_top_sources.toml``.
The R09 figure (0.044%) was taken before those feed points were set. A
partial run of ``signoff/dpu_top.toml`` (``--only lock,power,ir``) with
them gave 0.367% for the signed-off top.

The mutant check passed, but three mutants of the patched partition RTL
survived the top's bench: ``highest_reached`` in ``dpu_breakpoint_lookup.sv``
(line 188), the margin carry of ``above`` (line 76) and a reset of
``window_q`` in ``dpu_part_config.sv`` (line 70), and one control mutant in
``dpu_gate_tracker.sv`` (line 62). They stand as weaknesses of the bench
until it is widened for them.
