.. ---------------------------------------------------------------------------
.. eco_metal.rst : full-scale breakpoint rise, a metal-only ECO
.. ---------------------------------------------------------------------------

=====================================================
SEXTANS-DPU partition ECO: full-scale breakpoint rise
=====================================================

1. Change
=========

Release 1.1 lets every breakpoint threshold from 0 to 4094 be entered from
below once the count window saturates. In release 1.0 an entry above 3853
was never entered from below, because its rising margin ``68 T`` lies above
the largest rate that a saturated window gives, so a ``BP7`` set near full
scale for direct sunlight never took effect. The lookup now also writes
entry ``b + 1`` when the rate is at or above ``F = 64 x 4094 = 262,016`` and
reaches the entry's threshold. The rule, the settled rates at each
``FILTER_SHIFT`` and the reason both compares are needed are in the
functional specification, sections 13.1 and 13.3. The interface document,
section 3.3, states what an unused entry must hold. Ports, register map,
cycles and the context word are unchanged.

The change is made after the masks of release 1.0, as a metal-only ECO on
the routed database of that release's partition (the hysteresis ECO,
SEXTANS-DPU partition ECO record). It rewires spare cells that the
partition already holds. No cell is added, removed, moved or resized, fill
and decap included, and no layer below mcon changes. The top keeps its
netlist, placement, clock tree and wiring, and takes the new partition
views.

2. Implementation
=================

2.1 Logic
---------

``R >= F`` holds exactly when bits 17 to 7 of the rate are all ones. The
bit is taken from ``rate_ahead_q``, which feeds the compares, and is
registered beside them in ``full_q``. The write stage then selects, for
each entry's step up, ``above_q`` (the rate reaches the threshold) at full
scale and ``rise_q`` (the rate clears ``68 T``) otherwise. A rate that
clears ``68 T`` also reaches ``T``, so the select gives the rule's OR of
both terms. The compare stage is not changed.

=============  ====  ======  ===============================================
register       bits  reset   content
=============  ====  ======  ===============================================
``full_q``     1     0       ``R >= 64 x 4094`` of the macropixel compared
=============  ====  ======  ===============================================

2.2 Sources
-----------

The change is a second patch series in ``eco/metal/``, applied after the
hysteresis ECO's series to the same copy of the tree in
``build/metal/src``. The frozen design and the hysteresis ECO build and
sign off as released.

===========================  ===================================================
patch                        content
===========================  ===================================================
``eco/metal/rtl.patch``      ``full_q`` and the step select in the lookup
``eco/metal/model.patch``    the full-scale term in ``step_entry``, 31 unit
                             tests, one 1.0 test changed (section 5)
``eco/metal/tests.patch``    phases 6 to 10 of the ``rate`` case
``eco/metal/spec.patch``     specification, sections 13.1 to 13.3, and the
                             interface document, section 3.3
===========================  ===================================================

``make metal-source`` makes the copy and writes every case again with the
patched model. ``make metal-model`` runs the patched model's unit tests.

3. Layout ECO
=============

3.1 Steps
---------

The ECO starts from ``build/part_eco/final.odb`` and writes
``build/part_metal``. The targets are listed below (``eco/metal.mk`` and
``eco/top_metal.mk``).

=========================  ===============================================================
target                     action
=========================  ===============================================================
``part-metal-synth``       synthesis of the patched RTL, the reference of sign-off's
                           ``equiv`` check
``part-metal``             spare rewiring and routing (``flow/eco/metal_patch.tcl``),
                           final database, DEF, netlist and constraints
``part-metal-extract``     SPEF of each corner
``part-metal-gds``         GDS merged with the kit's cells
``part-metal-views``       hand-off views in ``build/part_metal/views``
``part-metal-equiv``       equivalence of the ECO netlist with the patched RTL
``spares-metal``           spare inventory before and after the ECO
``top-metal``              the top's database, netlist and SPEF copied from release 1.0,
                           and its GDS merged with the new partition
``masks-metal``            layer comparison of both levels' GDS with release 1.0
``handoff-metal``          both levels' views and mask lists
``top-metal-flat-timing``  flat timing of both levels in each mode
``top-metal-budgets``      the partition's port budgets in each of the four instances
=========================  ===============================================================

``flow/eco/metal_patch.tcl`` checks that each spare it takes still has
every input tied and no output in use, makes the connections, and checks
that every cell keeps its master, place and orientation, after the edit and
again after routing. The stage fails on a routing or antenna violation.

3.2 Timing budget
-----------------

On release 1.0's layout the paths around the change read as below, at the
slow corner with the flow's extraction (the same reading gives the whole
partition +0.275 ns, and sign-off's own extraction +0.474 ns). The compare
path into ``rise_q`` is the one that the hysteresis ECO closed only by
sizing, so the form that adds nothing to it was chosen: the only load that
the change adds there is one gate input on each of the rate bits 7 to 17.

===========================================  ===========  ===========
paths                                        release 1.0  release 1.1
===========================================  ===========  ===========
into ``rise_q``, the compares                +0.376 ns    +0.290 ns
into ``fall_q``                              +0.912 ns    +0.760 ns
from ``rise_q``, the write stage             +2.362 ns    +2.106 ns
through the step selects                     n/a          +0.644 ns
from ``above_q``, the entry in force         +0.284 ns    +0.160 ns
into ``full_q``                              n/a          +4.742 ns
whole partition                              +0.275 ns    +0.160 ns
===========================================  ===========  ===========

``above_q`` drives the entry-in-force logic from ``sdfrtp_1`` outputs, and
its paths are the partition's worst. A first placement of the selects took
three of them 100 to 150 um from their ``above_q``, and those paths lost
0.5 to 0.6 ns and missed by 0.04 ns. Each select therefore takes
``above_q`` within about 40 um of its register. Only five spare muxes stand
that near. Entries 1 and 5 take ``above_q`` through an ``xor2`` beside the
register, with its other input left tied low, which drives the longer wire
to a mux further away. A form that built the select from an XOR, a full
adder's carry and its sum was tried for two entries and left the write
stage at -0.55 ns, since the sum output is slow. Bit 12 of the rate is
taken inverted from a buffer of its own tree, because the register's own
net starts the compares' worst path.

3.3 Spares used
---------------

The change uses 20 spares. Every input named below was tied low before; an
input not named stays tied low.

==========  ==========  =================  ==========================================
spare       kind        place (um)         use
==========  ==========  =================  ==========================================
spare_116   mux2_2      568.6, 361.8       AND of rate bits 10 and 7 (A0 tied)
spare_78    fa_2        574.5, 312.8       AND of bits 17 and 8 (carry, CIN tied)
spare_76    mux2_2      570.4, 318.2       AND of bits 13 and 16
spare_96    mux2_2      479.8, 353.6       AND of bits 14 and 9
spare_148   fa_2        501.9, 427.0       AND of bits 11 and 15
spare_172   nand2_2     555.7, 533.1       NAND of the bits 8, 13, 16, 17 terms
spare_173   nand2_2     551.1, 533.1       NAND of the bits 9, 11, 14, 15 terms
spare_175   nor2_2      553.4, 533.1       AND of those eight bits
spare_193   nand2_2     566.3, 533.1       NAND with the bits 7, 10 term
spare_195   nor2_2      564.0, 533.1       full scale, with bit 12 inverted
spare_179   sdfrtp_1    544.2, 535.8       ``full_q``
spare_176   mux2_2      547.4, 530.4       step select, entry 3
spare_196   mux2_2      557.1, 535.8       step select, entry 2
spare_156   mux2_2      609.5, 484.2       step select, entry 4
spare_166   mux2_2      572.7, 484.2       step select, entry 6
spare_186   mux2_2      571.8, 535.8       step select, entry 7
spare_136   mux2_2      493.6, 437.9       step select, entry 1
spare_177   xor2_2      550.2, 527.7       ``above_q[1]`` driver for spare_136
spare_146   mux2_2      498.6, 429.8       step select, entry 5
spare_187   xor2_2      578.2, 535.8       ``above_q[5]`` driver for spare_146
==========  ==========  =================  ==========================================

``full_q`` takes its clock, reset and scan enable from ``above_q[2]`` beside
it and enters partition chain 0 just ahead of that register, between
``above_q[1]`` and ``above_q[2]``. Its clock adds one sink to the leaf net
``clknet_leaf_88_clk`` (24 sinks). The spare flop's clock pin had been tied
low, which the frozen check of the clock tree lists as its one exception.
At the slow corner the new sink, the leaf's farthest, sees a clock slew of
198 ps; the leaf's worst pin saw 182 ps before (flow extraction, run R22).
Sign-off's ``clocks`` check passes, with a clock slew of 122.7 ps at the
typical corner against 114.1 ps in release 1.0.

The spares left after the change are listed below, from
``make spares-metal``. Most free ones stand in the group at x 595 to 660 um,
y 165 to 220 um, which is about 250 um from the lookup.

===========  ===============  ===============  =================
kind         free before      used by 1.1      free after
===========  ===============  ===============  =================
inv_2        16               0                16
nand2_2      18               3                15
nor2_2       19               2                17
mux2_2       19               10               9
xor2_2       13               2                11
fa_2         15               2                13
sdfrtp_1     19               1                18
all          119              20               99
===========  ===============  ===============  =================

The 78 spares that the hysteresis ECO took stay in use. Within 100 um of the
step selects no mux is left, and within 100 um of the rate registers only
``xor2``, ``fa_2`` and ``sdfrtp_1`` are, which a later change at the lookup
must allow for.

3.4 Routing
-----------

58 nets changed their pins: the 20 new nets, the seven ``rise_q`` and
seven ``above_q`` nets, ten rate nets and the inverted bit 12
(``net2932``), ten spare tie nets, the clock leaf, the reset net ``net863``
and the scan enable net ``net96``. ``build/part_metal/reports/metal_patch.txt``
lists them. Their wires were removed and routed again. A first route let
the router redraw the neighbours as it saw fit, and 847 nets differed from
release 1.0. Every other signal net is now made special for the route, with
a copy of its shapes as special wires, so that the router takes it as an
obstacle and leaves its wires. The 210 nets that pass within a micron of a
used spare stay free, since a spare's pins were open when they were routed.
The router redrew 114 of them, so 172 nets differ from release 1.0
(sign-off's ``nets_rerouted``). Two antenna faults of the route were cured
by metal jumpers, with no diode. The route ended without violations,
and the check of the restored wiring found none.

3.5 Masks
---------

``make masks-metal`` compares each level's GDS with release 1.0's layer by
layer (``flow/eco/mask_diff.py``) and fails on any layer below mcon. The
lists go with the hand-off as ``dpu_part_masks.txt`` and
``dpu_top_masks.txt``. The changed layers of both levels are listed below;
every other layer of the GDS, from ``nwell`` to ``li1``, is unchanged, as are
``via4`` and ``met5``.

==========  ======  ============  ============
layer       GDS     XOR polygons  XOR area um2
==========  ======  ============  ============
mcon        67/44   195           5.2
met1        68/20   836           424.6
via         68/44   1,139         25.6
met2        69/20   1,284         664.5
via2        69/44   1,051         42.0
met3        70/20   1,043         1,135.8
via3        70/44   753           30.1
met4        71/20   396           1,045.9
==========  ======  ============  ============

The partition is the only cell that differs in the top's GDS, so the top's
list is the same, counted once for the four placements. The picture below
shows the changed metal and vias of the partition on its outline
(``make picture-metal``, from the GDS of release run R23). The changes lie
around the lookup in the partition's north-east quarter, with one short
piece further south.

.. image:: figures/dpu_part_metal_eco.png
   :width: 500
   :alt: outline of the partition with the changed met1 to met4 wires of
         release 1.1 around the breakpoint lookup

The comparison fails as it must on the hysteresis ECO, whose cells moved
(``make masks-metal-broken``: 15 base layers changed).

4. Results
==========

The figures below come from sign-off of ``signoff/dpu_part_metal.toml`` and
``signoff/dpu_top_metal.toml`` in run R22, against those of
``signoff/dpu_part_eco.toml`` and ``signoff/dpu_top_eco.toml`` in the
release run R20.

============================================  ==========  ==========
figure                                        1.0         1.1
============================================  ==========  ==========
partition setup slack, ss_100C_1v60           +0.474 ns   +0.456 ns
partition hold slack, ff_n40C_1v95            +0.091 ns   +0.090 ns
partition power, workload run                 24.11 mW    24.13 mW
partition static drop, worse rail             0.011%      0.011%
partition cells added, removed, moved         n/a         0, 0, 0
partition nets rerouted                       n/a         172
top setup slack, ss_100C_1v60                 +0.256 ns   +0.256 ns
top hold slack, ff_n40C_1v95                  +0.087 ns   +0.087 ns
top power, workload run                       188.4 mW    188.4 mW
top static drop, worse rail                   0.401%      0.401%
flat setup, func, slow                        +0.114 ns   +0.114 ns
flat hold, func, fast                         +0.093 ns   +0.093 ns
flat setup, shift, slow                       +2.018 ns   +2.015 ns
budgets, four instances, slow and fast        pass        pass
============================================  ==========  ==========

5. Verification
===============

===========================================  =============================================
check                                        result
===========================================  =============================================
model unit tests (``make metal-model``)      136 passed, 31 of them new
bench, twelve runs, new RTL                  15 of 15 items passed (sign-off ``bench``)
bench, hysteresis RTL, new cases             ``rate`` fails in phases 6 to 10 (212 reads,
                                             R22)
faults of the new logic (sign-off)           7 of 7 caught by ``rate``
mutants (sign-off)                           30 of 30, control 19 of 20; no draw fell in
                                             the new lines
equivalence (``make part-metal-equiv``)      equivalent, exit 0, ``scan_en`` held at 0
scan shift, partition and top                every chain flushed without mismatch
partition sign-off                           SIGNOFF PASS (R22)
top sign-off                                 30 checks passed, ``frozen`` stopped by the
                                             sign-off command (section 6); mutants 28 of
                                             30, control 19 of 20 (R22)
top kept (``make top-metal-kept``)           DEF and netlist equal release 1.0's
===========================================  =============================================

One test of release 1.0's model changes on purpose. It expected no rise
into an entry of 4095 from a rate of ``64 x 4095 + 63``. That rate is above
``F`` and reaches the threshold, so entry 4 is now entered.

The ``rate`` case gained five phases with a saturated count window, each
run in all four partitions. Phase 6 holds ``BP7`` at 4000 and first-shot
rates around ``F`` (261,888, 262,015, 262,016, 262,017 and 262,142) and
rates that catch any detect bit stuck high. Phase 7 holds every threshold
above 3854 with ``BP7`` at 4094. Phase 8 leaves unused entries at 4095 with
the highest used entry's settings. Phases 9 and 10 hold ``BP7`` at 4095 with
``BP0``'s settings over eight shots at ``FILTER_SHIFT`` 6 and three at 0,
and show that the order does not cycle. The seven deliberate faults in
``tests/faults`` are a detect on bits 17 to 8, 17 to 6 and 16 to 7, the bit
stuck at 0, the select's arms swapped, ``R >= F`` alone, and the step from
``BP0`` without the full-scale term. Sign-off's ``faults`` check plants each
in a copy and needs the bench to fail.

6. Open items
=============

The top's ``frozen`` check does not run. The sign-off command stops it with
``frozen.start is the final layout itself``, because the top's DEF of
release 1.1 is release 1.0's byte for byte, and release 1.0's is the
frozen start. The item stands in ``signoff/pending`` with a
reason that starts with ``tool:``, so the top's verdict is SIGNOFF OPEN.
``make top-metal-kept`` stands in for it and fails on any difference of the
top's DEF or netlist from release 1.0's, and the top's mask list shows the
partition as the only cell that differs.

The reset value of ``full_q`` cannot be seen by any run. A write needs
``stage_valid_q``, which is reset and turns 1 at the edge where ``full_q``
first loads a real value, so a lost reset or a reset to 1 survives. The
sign-off draw held no mutant of the new lines, so the new logic's mutants
rest on the seven faults.

The full-scale phases check context reads. The depth records match on the
hysteresis design too, because every sum saturates. Phase 6's rates around
``F`` are first-shot rates written through the context access, not rates
that a window settles to; 262,017 at ``FILTER_SHIFT`` 6 is a settled rate.
