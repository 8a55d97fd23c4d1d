.. ---------------------------------------------------------------------------
.. eco.rst : breakpoint hysteresis ECO on the partition
.. ---------------------------------------------------------------------------

================================================
SEXTANS-DPU partition ECO: breakpoint hysteresis
================================================

1. Change
=========

After the partition signed off, the breakpoint lookup was changed so that a
macropixel's order and window move by at most one table entry a shot, and
only once the filtered rate has cleared a breakpoint by a sixteenth of that
breakpoint. Moving shade then no longer makes the settings flicker around a
breakpoint. The rule is specified exactly in the functional specification,
section 13 (Breakpoint hysteresis), which the ECO adds. The lookup keeps its
cycles (248 to 255), the context word keeps its layout, and no port, pin,
outline or top-level connection changes.

The first form of the rule took the lowest table entry that holds the
macropixel's order and window as the entry in force. That form fails where
two neighbouring entries hold the same order and window: the step from the
lower one to the upper one is found as the lower one again at the next
lookup, so the order stays there however far the rate climbs (for example
``BP0`` and ``BP1`` both at order 2, window 2, and the rate far above
``T_2``). The specified rule takes the highest entry holding them that the
rate reaches, then the lowest entry holding them, then the highest entry
that the rate reaches. The last case is the plain index wherever the
thresholds rise with the index, and needs no population count in hardware.

2. Implementation
=================

2.1 Lookup pipeline
-------------------

The lookup keeps two stages for each macropixel, compare and write, and the
write of macropixel ``m`` stays in cycle ``248 + m``. The old compare read
the rate through a multiplexer from all eight rate monitors, which left no
room for the margin compares. Each macropixel's rate, order and window are
now registered beside the compare a cycle ahead: macropixel 0's in cycle 246,
from the value that its rate takes at the end of that cycle, and each next
one's while the one before is compared. The margins ``68 T`` and ``60 T`` are
compared as ``R/4`` against ``17 T`` and ``15 T``, each as the sign of one
carry-save step and a parallel-prefix carry.

The registers of the lookup after the ECO are listed below.

==========================  ====  ======  =========================================
register                    bits  reset   content
==========================  ====  ======  =========================================
``rate_ahead_q``            16    none    ``R[17:2]`` of the next macropixel (new)
``order_ahead_q``           4     none    its order for the next shot (new)
``window_ahead_q``          2     none    its window field (new)
``above_q``                 7     0       ``R >= 64 T_i``, now from ``rate_ahead_q``
``rise_q``                  7     none    ``R >= 68 T_i`` (new)
``fall_q``                  7     none    ``R < 60 T_i`` (new)
``match_q``                 8     none    entry holds the order and window (new)
other registers             8     0       unchanged
==========================  ====  ======  =========================================

A write needs ``stage_valid_q``, which is reset, so the new data registers
have no reset. The write data of ``next_order_q`` and ``next_window_q`` in
each macropixel's context come from the new second stage. Two ports were
added below the lookup: ``lookup_prepare`` of the shot control (the cycle
before the start) and ``rate_next`` of the rate monitor.

2.2 Sources
-----------

The frozen RTL, model, tests and specification stay as they are. The ECO's
changes are patches in ``eco/``, applied in this order to a copy of the tree
in ``build/eco/src``.

=====================  ==========================================================
patch                  content
=====================  ==========================================================
``eco/rtl.patch``      lookup, its wiring in ``dpu_part``, ``lookup_prepare``,
                       ``rate_next``
``eco/model.patch``    entry in force, one step with the margins, reset values
                       of the next order and window, unit tests
``eco/tests.patch``    hysteresis phase of the ``rate`` case; the testbench
                       reads its cases from ``+cases=`` (default ``tests/cases``)
``eco/spec.patch``     section 13 and the pointer from section 3.4
=====================  ==========================================================

``make eco-source`` copies the tree, applies the patches with ``patch -p1``,
writes the file list ``rtl/files_part_eco.f`` and writes every case again
with the patched model. ``make eco-model`` runs the patched model's unit
tests.

3. Layout ECO
=============

3.1 Steps
---------

The ECO edits the signed-off database ``build/part/final.odb`` into
``build/part_eco``. Its targets are listed below; each runs the ones above
it.

======================  ================================================================
target                  action
======================  ================================================================
``part-eco-synth``      synthesis of the patched RTL with the frozen synthesis script
``part-eco``            cone patch, ECO round, repair on extracted wires, final
                        database, DEF, netlist and constraints
``part-eco-extract``    SPEF of each corner
``part-eco-gds``        GDS merged with the kit's cells
``part-eco-views``      LEF, Liberty of each corner (one session each), netlist, SPEF,
                        SDC and GDS in ``build/part_eco/views``
``part-eco-equiv``      equivalence of the ECO netlist with the patched RTL
``part-eco-signoff``    sign-off of ``signoff/dpu_part_eco.toml``
======================  ================================================================

``flow/eco/cone_patch.py`` compares the frozen and the new synthesized
netlists and writes the edit as a Tcl script. Synthesis does not rebuild
unchanged logic gate for gate, so the registers that the change reaches are
named (``ECO_REGISTERS`` in ``eco/eco.mk``: ``above_q`` and every
macropixel's next order and window). The script copies the fan-in cone of
each of them and of each added register back to register outputs and ports.
Gates are not taken over from the frozen netlist, because layout repair had
rebuilt logic there and a gate of the old name can drive the complement of
its synthesized net. A copied gate goes on a spare of the same function
within 40 um of its place, else on a new cell. Added registers become scan
flops, each entering a scan chain just ahead of a neighbouring flop.

``flow/eco/eco_patch.tcl`` then runs the round: fill removed, incremental
global route opened, the patch applied, gates left without readers swept,
the new cells placed by a global placement with every other cell locked and
legalized, each new flop's clock joined to the nearest leaf (two new sinks
at most a leaf), and two rounds of repair of the new cells on global routes.
Every net whose pins changed loses its wires. ``flow/eco/eco_route.tcl``
routes them, repairs antennas and lays fill. ``flow/eco/eco_repair.tcl``
extracts each corner, repairs setup and hold of the new cells once more,
routes the changed nets and fills again, because the new nets detour round
the crowded lookup and lost 0.4 to 1.0 ns between global and detailed
routing. On the final layout this last repair changed only 8 nets (from
-0.816 to -0.819 ns at the slow corner). Throughout, every cell of the
signed-off layout is locked and kept from sizing. The final database,
extraction, GDS and views reuse the frozen flow's scripts unchanged.

3.2 Results
-----------

The figures below come from the sign-off of ``signoff/dpu_part_eco.toml``
with ``--only lock,frozen,parasitics,clocks,slack,electrical,power,ir`` on
the final layout, and from the flow's own extraction (slow corner with the
maximum RC rules, fast corner with the minimum). The layout before the ECO
is the one that ``make part-final`` builds at this commit, with the current
port budgets. Its sign-off figures were not taken here; run R05 gives them
for the layout before those budgets.

==========================================  ==============  ==============
figure                                      before the ECO  after the ECO
==========================================  ==============  ==============
synthesized cells                           15,843          17,179
registers                                   3,421           3,465
setup slack, flow extraction, slow          +0.076 ns       -0.819 ns
hold slack, flow extraction, fast           +0.071 ns       +0.077 ns
setup slack, sign-off, ss_100C_1v60         not run         -0.497 ns
hold slack, sign-off, ff_n40C_1v95          not run         +0.070 ns
clock slew, sign-off, tt_025C_1v80          not run         166 ps (limit 150)
power, workload run, typical corner         not run         21.3 mW
static drop                                 not run         0.010%
==========================================  ==============  ==============

The sign-off's comparison with the signed-off DEF counted the cells below.
The partition holds 17,834 cells besides taps and fill.

=======================================  =======  ==========
cells                                    count    share
=======================================  =======  ==========
added (gates, 44 flops, repair buffers)  1,886    10.6%
removed (old lookup cones)               332      1.9%
resized                                  0        0%
moved                                    0        0%
spares rewired in place                  94       0.5%
changed in all                           2,312    13.0%
=======================================  =======  ==========

The cone patch copied 1,669 gates, of which 94 went on spares (30 inverters,
31 NAND2, 23 NOR2, 6 XOR2 and 4 full adders). None of the 16 spare flops lay
within 40 um of a new register's place, because the spares stand on a grid
over the whole spread of the lookup's cells, so the 44 registers are new
cells. Repair added 170 buffers, 79 rebuilt gates and 61 other repair
cells. 4,641 nets were routed again. Detailed routing ended without
violations, and the antenna check found none.

Pins, pin order, ports and outline are unchanged, and no signed-off cell
moved. The removed cells and the clock tree's 44 new sinks are listed under
``except`` in ``signoff/dpu_part_eco.toml``.

4. Verification
===============

The checks below were run on the patched sources and the final layout.

=====================================  ===================================================
check                                  result
=====================================  ===================================================
model unit tests (``make eco-model``)  64 passed, 7 of them new: margins up and down, no
                                       change inside the band, one step a lookup and a
                                       shot, equal entries, falling thresholds
bench, twelve runs                     15 of 15 items passed (sign-off ``bench``)
bench, frozen RTL, new cases           run for ``rate`` and ``corners``; both fail
equivalence (``make part-eco-equiv``)  equivalent, exit 0, with ``scan_en`` held at 0
scan chains (traced)                   8 chains, 3,465 flops
sign-off, partial, final layout        lock, frozen, parasitics, electrical, power and ir
                                       pass; slack and clocks fail
=====================================  ===================================================

The ``rate`` case gained a fifth phase. A visit every shot keeps each rate at
the value written into its context, so each shot makes one lookup. Its 32
macropixels start one unit short of and at each breakpoint's rising and
falling margin, at the rate extremes and at a breakpoint from either side,
under thresholds whose low bits give the margin compares carries at many
positions. The other cases keep their programs, and their expectations are
written again by the patched model.

A whole sign-off ran on an earlier layout of the same RTL, before the
frozen, parasitic, power and clock faults were mended. Its function checks
passed: bench, coverage, mutants (two survivors in the new margin compare,
which the fifth phase of ``rate`` was then widened for), gatesim, equiv, rtl,
structure and crossings, as did placement, grid, routing, antenna, lvs, drc,
corners, sdc, constrained and exceptions. A whole sign-off of the final
layout was not run, because a whole sign-off of the top held the machine,
so the widened case has not been through the mutant check.

5. Open items
=============

The ECO is not signed off. Its misses are listed below.

==============================  ============  ===========================================
check                           figure        cause
==============================  ============  ===========================================
slack, setup, ss_100C_1v60      -0.497 ns     two endpoints, ``rate_ahead_q[12]`` to
                                              ``rise_q[3]`` and ``fall_q[3]``: copied
                                              gates of the smallest drive on long ECO
                                              nets, which repair would not size
clocks, slew, tt_025C_1v80      166 ps        26 clock pins on the leaves that took the
                                              new flops, two new sinks on a leaf
record                          not run       ``runs/signoff.csv`` needs a row for
                                              ``dpu_part-eco`` from a run with
                                              ``--record``
==============================  ============  ===========================================

Sizing every copied gate of the smallest drive one step up before repair was
tried and broke the routing (2,886 extraction faults), so it is not part of
the flow. The next steps are a sizing of the cells on the two failing paths
alone, one new flop at most on a clock leaf, and the whole sign-off with
``--record``.
