.. ---------------------------------------------------------------------------
.. eco_drain.rst : drain status bit, a metal-only ECO of the top
.. ---------------------------------------------------------------------------

=============================================
SEXTANS-DPU top ECO: drain status (``DRAINED``)
=============================================

1. Change
=========

Release 2.2 adds ``STATUS`` bit 1, ``DRAINED``, so that software can see
when the depth stream has drained after it clears ``CTRL.ENABLE``, before
it changes ``GATE_WIDTH``. The bit reads 1 once the enable has been clear
for ``Q`` = 6 cycles of ``clk`` and no lane is in a swap and no record is
held by a ranger, a link stage, the depth FIFO or its output register. It
rises ``L`` = 2 cycles after the last condition holds. The functional
specification, section 15, defines it and derives ``Q`` from the RTL's
latencies. The interface document, sections 3.3 and 3.4, gives the register
map row, the rule for ``GATE_WIDTH`` and the first access after each reset.

The change is made on release 2.1's routed top (``dpu_top_lp_b``) with the
spare registers and gates that it holds. No cell is added, removed, moved
or resized, fill and decap included. Pins, outline, floorplan, SRAM rows,
bands and the clock trunk are unchanged, and release 2.0's partition is
used with its layout, views and budgets.

2. Implementation
=================

2.1 Logic
---------

Nine registers are added. Each term reaches the final AND through exactly
one register, so that a record handed between holders on an edge is always
seen, and ``DRAINED`` is formed again every cycle.

=============================  ====  ======  ==============================================
register                       bits  reset   content
=============================  ====  ======  ==============================================
``u_rcu.u_laneN.drain_idle_q``  1    none    lane N: no swap, nothing queued, in work or
                                             finished in the ranger, link stage empty
``u_depth_fifo.drain_idle_q``  1     none    FIFO empty and its output register empty
``u_regs.drain_window_q``      3     0       cycles with the enable clear, held at 6
``u_regs.drained_q``           1     0       window full and every stage idle
=============================  ====  ======  ==============================================

The terms are taken where nets already carry them: the enable of each
lane's buffer clock gate (``step_q`` not 0), the enable of the ranger's work
clock gate (a record queued or in work), the ranger's and link stage's valid
registers, the FIFO's count and output register, and the register file's
enable. No new load is on a partition output.

2.2 Sources
-----------

The change is a fourth patch series in ``spin/drain/``, applied after the
spin's series to a copy of the tree in ``build/lp/drain/src`` (``make
drain-source``). Release 2.0's bench, model and cases are not changed.

=========================  ==========================================================
patch                      content
=========================  ==========================================================
``spin/drain/rtl.patch``   the stages, window and status register, the STATUS read
``spin/drain/spec.patch``  specification, section 15 and 8.2; interface document,
                           sections 3.3 and 3.4
``spin/drain/model.patch`` ``DRAINED`` in the model's STATUS read
``spin/drain/tests.patch`` the drain cases' generator, the monitor and its probes
=========================  ==========================================================

3. Layout ECO
=============

3.1 Steps
---------

The ECO starts from ``build/lp/top_b/final.odb`` and writes
``build/lp/top_b_metal`` (``spin/drain.mk``).

==========================  ============================================================
target                      action
==========================  ============================================================
``drain-synth``             synthesis of the patched top
``drain-nets``              nets of release 2.1's netlist that carry a function the
                            change needs (``flow/spin/equivalent_nets.py``)
``drain-top-metal_patch``   spare rewiring and route of the changed nets
                            (``flow/spin/drain_patch.tcl``)
``drain-top-final``         final database, DEF, netlist and constraints
``drain-top-spef``, ``-gds`` parasitics at each corner, GDS
``drain-synth-spares``      the synthesized netlist with each new register named after
                            its spare, for sign-off's equivalence
``drain-top-equiv``         equivalence of the routed netlist with the patched RTL
``drain-shift-before-route`` the shift mode's timing before the detailed route
``drain-masks``             layer comparison with release 2.1's GDS
``picture-drain``           picture of the changed metal
==========================  ============================================================

The patch checks that each spare it takes has every input tied and no
output in use, and that every cell keeps its master, place and orientation
after the edit and again after the route. Only the changed nets are routed
again: every other signal net is held as special wiring during the route.
The stage fails on a routing or antenna violation.

3.2 Spares used
---------------

Each spare is the free one of its kind nearest the pins that it will join.
A used spare register keeps its place on its scan chain; only its data pin,
and for the four reset registers its clear pin, move from its tie cell.

=============  ====  =========
kind           used  available
=============  ====  =========
``sdfxtp_1``   5     13
``sdfxtp_2``   0     3
``sdfrtp_1``   4     7
``sdfrtp_2``   0     1
``mux2_2``     13    24
``nor2_2``     11    24
``nand2_2``    7     30
``xor2_2``     1     12
``inv_2``      0     32
``fa_2``       0     12
all            41    158
=============  ====  =========

The 41 spares are 0.13% of the top's 31,097 cells. The register map is
written to ``build/lp/top_b_metal/reports/drain_registers.txt``.

3.3 Nets and layers
-------------------

116 nets change their pins: 32 new nets, 39 existing nets that gain loads
or lose a register input, and 45 tie nets that lose a spare input.
Sign-off counts 127 nets routed again. The mask list (``make drain-masks``)
compares release 2.1's GDS with the change's layer by layer.

=====================  ===========  ======================
layers                 changed      XOR polygons
=====================  ===========  ======================
base layers, li1       no           0
mcon                   yes          186
met1, via              yes          645, 970
met2, via2             yes          876, 581
met3, via3             yes          390, 201
met4                   yes          99
via4, met5             no           0
=====================  ===========  ======================

Eight masks change: mcon, met1, via, met2, via2, met3, via3 and met4.

3.4 Timing
----------

Before the detailed route, with the global route's parasitics at the slow
corner and hold at the fast corner:

=====================  =========  =========
mode                   setup      hold
=====================  =========  =========
func                   +0.242 ns  +0.054 ns
shift                  +4.190 ns  +0.054 ns
=====================  =========  =========

The STATUS bit's register takes its next state from one gate whose B1
input starts its latest path. The change holds that gate's A1 input low at
the STATUS index and builds its A2 input again beside it with ``NOT
DRAINED``, so that no gate is added on the latest path (design review
DR-70). Sign-off's figures after the route are in run record R32.

4. Verification
===============

==============================  ========================================================
check                           what it shows
==============================  ========================================================
``make drain-latency``          the latencies behind ``Q`` and ``L``; fails on a window
                                of 4
``make drain-first-access``     the first access after each reset at 90 phases
``make drain-model``            the patched model's tests
``make drain-release-cases``    the twelve release cases on the patched RTL
``make drain-cases``            the drain cases over APB with the monitor on the RTL;
                                ``drain-netlist-cases`` and ``drain-routed-cases`` on
                                the synthesized and routed netlists
``make drain-faults``           the eight faults of the plan, each failing a case
``make drain-netlist-faults``   three faults planted in the routed netlist (a lane
                                stage, the FIFO stage and a window bit held), each
                                failing a case
``make drain-mutants``          25 hand-made mutants: 21 fail over APB, one in the
                                monitor alone, three survive
``make drain-mutant-proofs``    the three survivors proved equal to the design; each
                                method's control mutant found to differ
``make drain-top-equiv``        the routed netlist equals the patched RTL, the spare
                                registers under the RTL's names
``make drain-flat-timing``      both levels flat, both modes, slow and fast
``make drain-derive-budgets``   one budget set holds in all four instances
``make drain-scan-sim``         9 chains shifted through the used spare registers
``make sram-timing-drain``      the SRAMs' pins and read capture
``make drain-handoff-check``    the views of both levels loaded and timed
``make drain-masks``            no layer below mcon changes
``make drain-clock-figures``    release 2.1's clock figures on the changed top
==============================  ========================================================

5. Open items
=============

The change's nets break the SDC's 0.5 ns slew limit at the slow corner.
The size-2 spares stand in groups along each lane, 300 to 400 um apart,
with the register file in the gap between lanes 0 and 1, and several of
the tapped nets are driven by size-1 cells. Two further attempts with
chains of spares as repeaters ran out of spares in lanes 0 and 1 and
missed setup (run record R32). The miss stands in ``signoff/pending``.

Sign-off's frozen check counts each new mcon via as a change of li1, since
the via's li1 enclosure lies on the cell's pin. The li1 mask does not
change, which the mask list shows, and the item stands in
``signoff/pending`` with a ``tool:`` reason.
