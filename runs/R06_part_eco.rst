.. ---------------------------------------------------------------------------
.. R06_part_eco.rst : breakpoint hysteresis ECO on the partition
.. ---------------------------------------------------------------------------

R06 Partition ECO: breakpoint hysteresis
========================================

The ECO of the ECO record (SEXTANS-DPU partition ECO, section 3) was run on
the partition's database as rebuilt for the current port budgets, through
``make part-eco part-eco-extract part-eco-gds part-eco-views part-eco-equiv``
and a whole sign-off of ``signoff/dpu_part_eco.toml`` with ``--record``. It
ended in SIGNOFF PASS and wrote the ``dpu_part-eco`` rows of
``runs/signoff.csv``.

1. Earlier layouts
------------------

The first layouts missed setup by 1.5 to 2.3 ns. The compare read its rate
through the eight-way multiplexer from every rate monitor, and the layout's
repair would not size the new cells for misses of over a tenth of the period. The lookup now registers each macropixel's rate and settings
a cycle ahead beside the compare, takes the entry in force without a
population count, and compares the margins by carry-save and parallel-prefix
carry. A whole run on the next layout failed frozen (unlisted removed cells
and clock sinks, cells moved by repair), parasitics, power and ir (new
registers named with bare brackets) and clocks. Those were mended by
locking the signed-off cells through repair, listing the changes under
``except`` and escaping the names. A partial sign-off of that layout then
failed two checks::

    FAIL  slack        41 of 42 items passed, 101 s
            fail setup/func/ss_100C_1v60: -0.49662 ns (at least 0), u_lookup.rate_ahead_q[12]$_DFFE_PP_/Q
            to u_lookup.rise_q[3]$_DFF_P_/D; 2 of 6956 endpoints miss, by 0.4973 ns in all
    FAIL  clocks       8 of 10 items passed, 216 s
            fail slew/func/tt_025C_1v80: 166.33 ps (at most 150), u_lookup.rise_q[4]$_DFF_P_/CLK; 26 of 3465 pins over

2. Setup
--------

The failing path ran through 16 gates, 11 of them copied, spread over
150 um of the lookup, most of them of the smallest drive, with slews of 0.5
to 0.8 ns at the slow corner (``nor2_1``, ``o21ai_1``, ``o22ai_1``, ``o211ai_1``, and a
``buf_2`` driving 113 fF). The repair on extracted wires left them, because
it priced 1% of the period at 1.6% of area. Sizing the cells on paths
under the margin in that last stage predicted -0.04 ns, but the
legalization of the larger cells and the new routes that followed gave
-0.94 ns on the flow's extraction, so it was dropped. The sizing now runs in
``flow/eco/eco_patch.tcl`` after the repair rounds on global routes: every
new cell that drives an edge slower than 0.25 ns on a path with less than
0.6 ns of slack goes one drive up (26 cells), before detailed routing. On
the same layout with groups of eight new flops a clock buffer (section 3),
this took the flow's slow-corner slack before the last repair from -0.847
to -0.332 ns, and after it from -0.847 to -0.125 ns. With the final clock
groups the figures are -0.232 and +0.004 ns.

3. Clock slew
-------------

The new flops had joined the leaf of their nearest signed-off flop, two at
most a leaf. Where the near leaves were taken, a flop was joined to a leaf
210 um away, and that leaf's 26 pins reached 166 ps at the typical corner
(108.7 ps before the ECO). One new flop a leaf left 19 flops with stubs of
77 to 339 um. Groups of about eight new flops, each on a ``clkbuf_8`` of its
own, gave 214 ps on 21 pins, because the groups spread over 100 um and
more. The final script gathers the 44 flops into 11 groups of 2 to 6, each
on a ``clkbuf_8`` at its center, fed from the net that feeds the nearest
signed-off leaf buffer. The worst slew at a register clock pin is now
133.1 ps.

4. Reuse of signed-off logic
----------------------------

A trial took from the layout each net whose value over 256 random words
equals one of the patched netlist, which left 1,540 gates to copy instead
of 1,669. It reused cells of the old population count and of the rate
monitors, and its equivalence check ended undecided (exit 2, registers of
the RTL without a partner), so it was dropped. The ECO record gives the
share of each part of the change.

5. Figures
----------

The figures before the ECO are those of the partition's sign-off at this
commit. The flow's figures use the slow corner with maximum RC and the fast
corner with minimum RC.

=============================  ==============  ==============  ==============
figure                         before the ECO  earlier layout  final layout
=============================  ==============  ==============  ==============
setup slack, flow, slow        +0.076 ns       -0.819 ns       +0.004 ns
hold slack, flow, fast         +0.071 ns       +0.077 ns       +0.087 ns
setup slack, sign-off, ss      +0.234 ns       -0.497 ns       +0.204 ns
hold slack, sign-off, ff       +0.066 ns       +0.070 ns       +0.071 ns
clock slew, sign-off, tt       108.7 ps        166.3 ps        133.1 ps
port skew, sign-off, ss        0.071 ns        0.103 ns        0.104 ns
cells added, removed           n/a             1,886, 332      1,972, 332
nets routed again              n/a             4,641           4,836
power, typical                 20.7 mW         21.3 mW         21.4 mW
=============================  ==============  ==============  ==============

The whole sign-off of the final layout ended as follows::

    PASS  slack        42 of 42 items passed, 151 s
    PASS  frozen       7 of 7 items passed, 197 s
            note: placement: frozen.except allows 332 changes
            note: clock_tree: frozen.except allows 55 changes
    PASS  clocks       10 of 10 items passed, 228 s
    PASS  mutants      2 of 2 items passed, 518 s
            note: survivor 23 (all): .../dpu_breakpoint_lookup.sv:70: bit 3 of 'second[18:0] & third[18:0]'
            stuck at 0, in the logic of u_lookup.rise (Yosys's $and, pin Y, bit 3 of 19)
    PASS  drc          3 of 3 items passed, 637 s
    SIGNOFF PASS dpu_part-eco: 28 passed; not applicable: macros, rebuilt, levels, goals, faults, record

6. Not done
-----------

Mutant 23, in the new rising-margin compare, survived. It changes the
compare only where bit 3 of the quarter rate and bit 3 of the threshold are
both 0, and no phase of the ``rate`` case holds a rate within 16 quarter
units of ``68 T`` with both bits clear. That case needs such a macropixel.
The project's own clock-tree slew measurement and the scan chain trace were
not run on the final layout.
