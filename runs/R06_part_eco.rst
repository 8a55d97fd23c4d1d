.. ---------------------------------------------------------------------------
.. R06_part_eco.rst : breakpoint hysteresis ECO on the partition
.. ---------------------------------------------------------------------------

R06 Partition ECO: breakpoint hysteresis
========================================

The ECO of the ECO record (SEXTANS-DPU partition ECO, section 3) was run on
the partition's database as rebuilt for the current port budgets, through
``make part-eco part-eco-extract part-eco-gds part-eco-views part-eco-equiv``
and a sign-off of ``signoff/dpu_part_eco.toml`` with ``--only
lock,frozen,parasitics,clocks,slack,electrical,power,ir``. A whole sign-off
was not run on the final layout, because a whole sign-off of the top held
the machine. An earlier whole run on the previous layout of the same RTL
(before the fixes below) passed lock, design, bench, coverage, mutants,
gatesim, equiv, rtl, structure, crossings, placement, grid, routing,
antenna, lvs, drc, corners, electrical, sdc, constrained and exceptions.

The first layouts missed setup by 1.5 to 2.3 ns. The compare read its rate
through the eight-way multiplexer from every rate monitor, and the layout's
repair would not size the new cells for misses of over a tenth of the period
(``RSZ-9960``). The lookup now registers each macropixel's rate and settings
a cycle ahead beside the compare, takes the entry in force without a
population count, and compares the margins by carry-save and parallel-prefix
carry. The ECO's global placement runs at a density of 0.70 with every
signed-off cell locked.

The whole run on the previous layout failed four checks, which were mended
as follows.

============  ===============================================  ==============================
check         cause                                            fix
============  ===============================================  ==============================
frozen        repair moved 92 signed-off cells by one site;    cells locked through repair;
              removed cells and new clock sinks not listed     both listed under except
parasitics,   new registers named with bare brackets, which    names escaped as in the rest
power, ir     the extracted netlist did not match              of the database
clocks        typical clock slew 161 ps at 97 pins: new flops  each new flop joined to the
              on their scan neighbour's leaf, far away         nearest leaf, two at most;
                                                               still 166 ps at 26 pins
============  ===============================================  ==============================

The figures below are the flow's own extraction (slow corner with maximum
RC, fast corner with minimum RC) and the partial sign-off.

=============================  ==============  ==============
figure                         before the ECO  after the ECO
=============================  ==============  ==============
setup slack, flow, slow        +0.076 ns       -0.819 ns
hold slack, flow, fast         +0.071 ns       +0.077 ns
setup slack, sign-off, ss      not run         -0.497 ns
hold slack, sign-off, ff       not run         +0.070 ns
clock slew, sign-off, tt       not run         166 ps
cells added, removed           n/a             1,886, 332
synthesized cells              15,843          17,179
registers                      3,421           3,465
=============================  ==============  ==============

The partial sign-off ended as follows::

    PASS  frozen       7 of 7 items passed, 62 s
    FAIL  slack        41 of 42 items passed, 101 s
            fail setup/func/ss_100C_1v60: -0.49662 ns (at least 0), u_lookup.rate_ahead_q[12]$_DFFE_PP_/Q
            to u_lookup.rise_q[3]$_DFF_P_/D; 2 of 6956 endpoints miss, by 0.4973 ns in all
    FAIL  clocks       8 of 10 items passed, 216 s
            fail slew/func/tt_025C_1v80: 166.33 ps (at most 150), u_lookup.rise_q[4]$_DFF_P_/CLK; 26 of 3465 pins over
    PASS  power        3 of 3 items passed, 275 s
    PASS  ir           2 of 2 items passed, 294 s

The remaining miss is one path and a near miss, from ``rate_ahead_q[12]`` to
``rise_q[3]`` and ``fall_q[3]``. Its gates are the size that synthesis gave
them for short wires, and the repair on extracted wires declined to size
them at the area that it prices (``RSZ-9933``). Sizing every copied gate of
the smallest drive one step up broke the routing (2,886 extraction faults)
and was dropped. Sizing the cells of these paths alone, one new flop at
most on a clock leaf, and the whole sign-off with ``--record`` are the next
steps. The sign-off has no row in ``runs/signoff.csv`` yet.
