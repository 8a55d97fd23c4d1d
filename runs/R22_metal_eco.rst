.. ---------------------------------------------------------------------------
.. R22_metal_eco.rst : metal-only ECO of the full-scale breakpoint rise
.. ---------------------------------------------------------------------------

R22 Metal-only ECO: full-scale breakpoint rise
==============================================

The full-scale term of the breakpoint rule (specification 13.3) was made on
release 1.0's routed partition by rewiring its spare cells. The runs below
were made in a development build on the release's databases, which the
build rebuilt from commit 6a95ebf byte for byte (the partition's DEF equals
release run R20's). Setup is the partition's worst slack at the slow corner
in the flow's extraction, which reads 0.2 ns below sign-off's own
extraction (+0.275 ns against +0.474 ns on release 1.0); the last column
gives the nets whose wiring differs from release 1.0 (sign-off's
``nets_rerouted``).

===  ===================================================  ======  =====  =================================
run  change                                               setup   nets   finding
===  ===================================================  ======  =====  =================================
a    first choice of spares: three step selects 100       -0.043  n/a    ``above_q[2]``, ``[3]`` loaded
     to 150 um from their ``above_q``                                    with 60 fF of wire
b    entries 2 and 3 as XOR, full adder carry and sum     -0.554  n/a    the sum output takes 1.5 ns
c    entries 1 and 5 through an ``xor2`` buffer beside    +0.128  n/a    ``above_q[4]`` at 43 um
     ``above_q`` to a mux further away
d    selects of entries 4 and 6 exchanged                 +0.084  n/a    ``above_q[6]`` at 54 um
e    c with d's buffers, sign-off subset                  +0.113  n/a    a diode replaced a filler
f    antennas cured by metal bridges alone                +0.113  843    frozen passes
g    every other net held as special wires                n/a     n/a    no access to ``spare_166/X``
h    nets within 1 um of a used spare left free           +0.160  172    sign-off subset passes
===  ===================================================  ======  =====  =================================

Run a put the full-scale detect's first gates beside the rate registers
and the seven selects on the muxes nearest the step logic. Three of those
stood 100 to 150 um from their ``above_q``, whose ``sdfrtp_1`` outputs start
the entry-in-force paths. Their nets gained about 40 fF::

    5    0.063    0.596    1.207    3.650 v u_lookup.above_q[2]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
    ...
                                   -0.042   slack (VIOLATED)

Only five spare muxes stand within about 40 um of an ``above_q``. Run b made
the two other selects from gates near the registers as
``rise ^ (full & (above ^ rise))``, with a full adder's carry as the AND and
its sum as the last XOR. The function is the mux's, but the sum output took
1.5 ns on a slow input edge and the write stage missed. Run c drove
``above_q`` of entries 1 and 5 into an ``xor2`` beside the register, its
other input left tied low, and took the longer wire to a mux from there.
Runs c and d weighed the near muxes between entries 4 and 6; c's order with
d's buffers (run e) left every ``above_q`` path at +0.160 ns or more.

Run e's sign-off subset failed ``frozen``: the route's antenna repair had
put a diode in place of a filler::

    fail base_layers: 2 changes: FILLER_160_1065 (sky130_fd_sc_hd__fill_2 gone
    from 494.5 440.64 R0), ANTENNA_23 (sky130_fd_sc_hd__diode_2 new at 494.5 440.64 R0)

Run f cured the antenna faults with metal jumpers alone
(``-bridge_antennas``), and the stage now fails if a cell is added or
moved. 843 nets were rerouted for 58 whose pins changed, since the router
redraws the neighbours of every changed net. Letting the incremental global
route end with overflow (``-allow_congestion``), which the stage keeps,
did not change the count. Run g made every other signal
net special for the route, with a copy of its shapes as special wires, and
the router could not reach a spare's output, over which a neighbour ran::

    [ERROR DRT-0073] No access point for spare_166/X (sky130_fd_sc_hd__mux2_2).

Run h leaves the 210 nets that pass within a micron of a used spare free.
The router redrew 114 of them. Its count of violations includes the copies,
which overlap the nets' own vias (192,155 cut shorts), so the stage removes
the copies and checks the restored wiring again, which found none.

1. Sign-off
-----------

Run h's layout was signed off whole on cores 0 to 7. The partition's record
was made with ``--record``::

    PASS  frozen       8 of 8 items passed, 113 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  faults       7 of 7 items passed, 163 s
    PASS  mutants      2 of 2 items passed, 522 s
            pass all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
            pass control: 95 % (at least 70), 19 of 20 caught
    SIGNOFF PASS dpu_part-metal: 30 passed; not applicable: macros, rebuilt, levels, record

The top's run stopped its frozen check, since the top's DEF of release 1.1
is release 1.0's byte for byte, which is the frozen start::

    ERROR frozen       0 of 1 items passed, 10 s
            error run: frozen.start is the final layout itself

A copy of the DEF with one more statement was read to see whether the
refusal follows the content; OpenROAD does not read the statement
(``ODB-0126``), so nothing was concluded from it. The item stands in
``signoff/pending`` with a reason that starts with ``tool:``, and
``make top-metal-kept`` stands in for it.

2. Checks of the project's own
------------------------------

Each check below was also run on a bad input and failed.

========================================  ========================  ====================================
check                                     bad input                 result
========================================  ========================  ====================================
``metal_patch.tcl``, cells kept           a spare moved one site    ``cell spare_65 changed in the edit``
``metal_patch.tcl``, spare free           a spare used twice        ``spare spare_187 input B is on
                                                                    u_lookup.above_q\[5\]``
``metal_patch.tcl``, restored wiring      copies left in place      ``routing violations``
``make masks-metal-broken``               the hysteresis ECO        15 base layers changed
``make top-metal-kept``                   the top before the ECO    ``final.def differs from build/top``
========================================  ========================  ====================================

The ``rate`` run of the bench was built from the hysteresis ECO's sources
with the new cases and failed with 212 errors, 36, 92, 28, 26 and 30 in
phases 6 to 10; on the new sources it passed. Scan shift passed on both
levels of the ECO (``make scan-sim LEVEL=part_metal`` and
``LEVEL=top_metal``, ``SCAN_STAGE=final``); the new flop stands at place
364 of partition chain 0.
