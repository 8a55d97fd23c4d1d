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
legalized, the new flops put on clock buffers of their own, and two rounds
of repair of the new cells on global routes. After these rounds every new
cell that drives an edge slower than 0.25 ns on a path with less than
0.6 ns of slack is taken one drive up, and the new cells are legalized
again. Detailed routing costs the new nets 0.4 to 1.0 ns, because they
detour round the crowded lookup, and the repair on extracted wires declines
to size the copied gates of the smallest drive, so this sizing is done
while the new cells can still be placed and routed afresh.
Every net whose pins changed loses its wires. ``flow/eco/eco_route.tcl``
routes them, repairs antennas and lays fill. ``flow/eco/eco_repair.tcl``
extracts each corner, repairs setup and hold of the new cells once more,
routes the changed nets and fills again. Throughout, every cell of the
signed-off layout is locked and kept from sizing. The final database,
extraction, GDS and views reuse the frozen flow's scripts unchanged.

The 44 new flops are gathered by their places into 11 groups (a few rounds
of k-means from one seed for every four flops, which gave groups of 2 to
6), and each group gets a ``clkbuf_8`` (``eco_clkbuf_0`` to
``eco_clkbuf_10``) at its center. Each buffer is fed from the net that
feeds the signed-off leaf buffer nearest to it, so it stands at the level
of the leaves. Three earlier ways were measured and dropped, since each
broke the clock slew limit of 150 ps at the typical corner (108.7 ps before
the ECO). With each new flop on the leaf of its nearest signed-off flop,
two new sinks at most a leaf, the slew reached 166 ps on the 26 pins of one
leaf, whose new sink stood 210 um from the leaf buffer. With one new flop a
leaf, taken shortest stub first, the lookup's leaves ran out and 19 flops
got stubs of 77 to 339 um. Six groups of 2 to 12 flops spread over 100 um
and more, and gave 214 ps on 21 pins.

3.2 Results
-----------

The figures below come from the whole sign-off of
``signoff/dpu_part_eco.toml`` on the final layout in the release run R20
and from the flow's own extraction (slow corner with the maximum RC rules,
fast corner with the minimum). The figures before the ECO are those of the
partition's own sign-off of ``build/part/final.def`` in the same run. The
partition was laid out again for release 1.0 with a front-end hold budget
of -0.25 ns (specification, section 11), so its slack differs from runs R12
and R15.

==========================================  ==============  ==============
figure                                      before the ECO  after the ECO
==========================================  ==============  ==============
synthesized cells                           18,772          20,036
registers                                   3,704           3,748
setup slack, flow extraction, slow          +0.392 ns       +0.275 ns
hold slack, flow extraction, fast           +0.088 ns       +0.092 ns
setup slack, sign-off, ss_100C_1v60         +0.541 ns       +0.474 ns
hold slack, sign-off, ff_n40C_1v95          +0.082 ns       +0.091 ns
clock slew, sign-off, tt_025C_1v80          105.8 ps        114.1 ps
port skew, sign-off, ss_100C_1v60           0.039 ns        0.142 ns
power, workload run, typical corner         23.5 mW         24.1 mW
static drop, worse rail                     0.008%          0.011%
==========================================  ==============  ==============

The sign-off's comparison with the signed-off DEF counted the cells below.
The partition held 21,005 cells besides taps and fill before the ECO, and
holds 22,711 after it.

=======================================  =======  ==========
cells                                    count    share
=======================================  =======  ==========
added (gates, flops, buffers, repair)    2,046    9.7%
removed (old lookup cones)               340      1.6%
resized and moved (used spares)          2        0.0%
moved                                    0        0%
spares rewired in place                  76       0.4%
changed in all                           2,464    11.7%
=======================================  =======  ==========

The cone patch copied 1,857 gates, of which 78 went on spares. Two of those
spares were widened by the sizing and moved by less than 2 um in
legalization, which the frozen table lists with the removed cells. The 44 new
registers are new cells. The added cells are the copied gates, 44 flops, 11
clock buffers and the repair and antenna cells. The sizing ahead of
detailed routing took 27 new cells one drive up. Detailed routing ended
without violations, and the antenna check found none.

Pins, pin order, ports and outline are unchanged, and no signed-off cell
moved other than those two spares. The removed cells, the new flops and the new clock buffers are listed
under ``except`` in ``signoff/dpu_part_eco.toml``, where
``flow/eco/frozen_except.py`` writes the removed cells' names from the two
DEFs.

3.3 Changed-cell share
----------------------

The ECO changes about a ninth of the partition's cells, far more than a
usual ECO, because the change is mostly new arithmetic. The table below
counts the copied gates by the registers that they feed (gates of the
patched netlist, each counted once, in the first row that reaches it). The
cone patch writes the count into its report (``--split`` of
``flow/eco/cone_patch.py``), and the figures are those of the release run
R20 on the re-spun partition. The count made before the re-spin (run R06)
gave 925, 332, 71 and 341 gates, 1,669 in all.

=======================================================  ================================  =====
registers fed                                            logic                             gates
=======================================================  ================================  =====
``rise_q``, ``fall_q``, ``above_q``                      margin and threshold compares     1,090
``rate_ahead_q``, ``order_ahead_q``, ``window_ahead_q``  next macropixel's inputs          349
``match_q``                                              entries holding order and window  68
``next_order_q``, ``next_window_q``                      entry in force, step, write data  350
all                                                                                        1,857
=======================================================  ================================  =====

The compares grew most, by 165 gates. Why the re-spin's changes to the
rate monitor and the lookup moved the split so was not looked into.

The rising and falling margins need 14 compares of 20 bits beside the 7
threshold compares, because each entry's successor is found in the same
cycle, before the entry in force is known. The old lookup had 7 compares of
12 bits and a population count, which the sweep removed with the rest of
its cone (332 cells).

Two ways to copy less were checked. The context registers cannot leave the
changed set, because their write data is the lookup's new result, and no
net of the layout marks the lookup's old outputs (synthesis keeps names
only on register outputs), so the cut cannot be made at the lookup's
ports. Reuse of signed-off logic was measured by simulating the patched
netlist and the signed-off layout's netlist with the same 256 random words
on every register output and input, before the re-spin (run R06). 125 of
the 1,669 copied gates then drove a
net equal to one of the layout, and taking those nets from the layout would
have left 1,529 gates to copy (8% fewer). A trial of that reuse took nets from
the old population count and the rate monitors, outside the lookup's free
area, and its netlist was not proved equivalent (the equivalence check
ended undecided, exit 2), so the copy takes nothing from the layout. A
smaller patch would need a lookup that compares the rate only with the two
thresholds in play, after selecting them by the entry in force. That is a
change of the RTL and its verification, not of the layout, and was not
made.

3.4 Top
-------

The top keeps its RTL, synthesis and floorplan. Its sign-off after the ECO,
``signoff/dpu_top_eco.toml``, reads the partition's views from
``build/part_eco/views`` and the partition's RTL, testbench and cases from
the patched copy (``designs/dpu_top_eco.json``), with the top's locked
limits. Its targets are listed below (``eco/top_eco.mk``).

========================  ==========================================================
target                    action
========================  ==========================================================
``top-eco``               reset path repair on ``build/top/final.odb``, final
                          database, DEF and netlist, SPEF of each corner, and the
                          GDS merged with the ECO'd partition's GDS, all in
                          ``build/top_eco``
``top-eco-flat-timing``   flat timing of both levels in each mode, on the ECO's top
                          and partition
``top-eco-budgets``       the partition's port budgets in each of the four instances
``top-eco-signoff``       sign-off of ``signoff/dpu_top_eco.toml``
========================  ==========================================================

In shift mode ``rst_n`` reaches the partitions' registers through the
test-mode multiplexer and must do so within one clk period. On the frozen
design the ECO's nets loaded the partition's own reset tree, and the path
missed by 63 ps on the signed-off top (run R11). Neither level's own
sign-off sees this path whole. ``flow/eco/top_reset_repair.tcl`` therefore
sizes every single-drive buffer from ``rst_n`` through the multiplexer to a
partition's reset pin up to ``buf_2``, routes the changed nets again and
lays fill again. On the re-spun top, whose reset synchronizer stands at the
middle of the context channel, the path has about 2 ns to spare. The stage
still runs as the ECO's scripted step. In the release run R20 it resized
seven cells (five buffers and two hold buffers), with eleven nets routed
again and no antenna violation. The results are below. The worst flat
shift path, from ``rst_n`` to partition 0's rate registers, lost 0.39 ns
with the ECO'd partition.

==============================  ===============  ================
figure                          before the ECO   after the ECO
==============================  ===============  ================
flat setup, func, slow          +0.114 ns        +0.114 ns
flat setup, shift, slow         +2.404 ns        +2.018 ns
flat hold, fast                 +0.093 ns        +0.093 ns
budgets, four instances         pass             pass
top cells resized, moved        n/a              7, 0
==============================  ===============  ================

The top's frozen check passes with the seven cells listed under ``except``,
which ``flow/eco/frozen_except.py`` writes from the two DEFs.

4. Verification
===============

The checks below were run on the patched sources and the final layout.

=====================================  ===================================================
check                                  result
=====================================  ===================================================
model unit tests (``make eco-model``)  105 passed, 7 of them the ECO's: margins up and
                                       down, no change inside the band, one step a lookup
                                       and a shot, equal entries, falling thresholds
bench, twelve runs                     15 of 15 items passed (sign-off ``bench``)
bench, frozen RTL, new cases           both fail (first ECO, R06); not run again after
                                       the re-spin
equivalence (``make part-eco-equiv``)  equivalent, exit 0, with ``scan_en`` held at 0
mutants (sign-off)                     30 of 30 caught (85% needed), control 19 of 20
                                       (release run R20; 27 of 30 in R15)
sign-off, whole, final layout          SIGNOFF PASS, 30 checks passed (release run R20)
=====================================  ===================================================

The ``rate`` case gained a fifth phase, with a visit every shot and no
firing in the count window, so that each rate falls by a known step a shot.
The rates written into the contexts are those that the first shot's update
takes onto the targets, so the first lookup of its 32 macropixels sees each
rate one unit short of and at each breakpoint's rising and falling margin,
near the top of the range, at 0 and at a breakpoint from either side,
under thresholds whose low bits give the margin compares carries at many
positions. The other cases keep their programs, and their expectations are
written again by the patched model.

The widened case went through the mutant check in the whole sign-off. Four
mutants survived, listed below. Survivors 9 and 106 lie in logic that the
ECO did not change (the partition's own sign-off had survivor 106).
Survivors 24 and 26 lie in the new margin compares and are open items.

========  ===============================  ==============================================
mutant    place                            change
========  ===============================  ==============================================
9         ``dpu_part_config``, line 70     ``g_entry[6].order_q`` never reset
24        ``dpu_breakpoint_lookup``,       bit 3 of the carry term ``second & third``
          line 70                          stuck at 0, in ``rise``
26        ``dpu_breakpoint_lookup``,       a prefix-carry term inverted, in ``fall``
          line 76
106       ``dpu_shot_control``, line 243   ``bin_update_q`` never reset
========  ===============================  ==============================================

5. Open items
=============

The ECO is signed off. The items below remain.

Survivor 24 changes the rising compare only where bit 3 of ``R/4`` and bit
3 of the threshold are both 0, and then moves the margin by 16 units of
``R/4``. Survivor 26 changes the falling compare for a similar narrow set
of carries. The fifth phase of ``rate`` gained four one-shot rows on a
second table, whose thresholds are the first table's with their four low
bits inverted, and the mutant check then caught both, and 30 of 30 in all
(run R17). The lost reset of ``bin_update_q`` still survives. No run can
show it, as run record R17 explains.

The skew at the port registers rose from 0.039 to 0.142 ns (limit 0.3 ns),
and the clock slew at register pins from 105.8 to 114.1 ps at the typical
corner (release run R20), because the new clock buffers load the tree nets
that feed them.
The project's own measurement of the slew at every pin of the clock tree
was not run on this layout.

The model unit tests were run again on the patched sources (105 passed).
The scan chains of the ECO's layout were not traced. The new clock buffers
take no scan connection, and the chains' order is set by the cone patch.

The top's bench, run on the patched partition RTL, first caught 25 of 30
mutants, under the 85% needed. One survivor took more than the highest
reached entry where no entry holds a macropixel's settings, and the rate
case gained a visit of such contexts, after which the check caught 26 of 30
(run R16). Its survivors in the patched partition are a prefix-carry term
of the threshold compare (``dpu_breakpoint_lookup.sv`` line 76), which
wants a directed case as survivors 24 and 26 do, and lost resets of
``accept_q``, ``visits_q`` and ``g_entry[6].window_q``, which no run can
see because their registers are written again after any reset before they
are read. After the second table of ``rate`` and a step down into entry 6
in ``corners``, the check on the top caught 28 of 30 and 19 of 20 in
control logic (run R17). That draw holds neither the prefix-carry term nor
``g_entry[6].window_q``, so they were not checked again.
