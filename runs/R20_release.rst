.. ---------------------------------------------------------------------------
.. R20_release.rst : release 1.0, whole sign-off from a clean clone
.. ---------------------------------------------------------------------------

R20 Release 1.0 from a clean clone
==================================

Commit 4d70c9c was cloned into a new folder, ``build/`` was linked to an
empty folder under ``/var/cache``, and ``make signoff``
(``tests/signoff_all.sh``) was run once on all 15 cores of the machine, with
the layout runs at their pinned 8 threads. It rebuilt both levels and both
ECO configurations from the committed files and ran every check. All 24
steps passed in 1 hour 2 minutes 18 seconds of wall time, with a peak of
6.4 GB. The clone held no changed file afterwards, so the frozen tables that
the script writes again came out as committed, and the record check found
every figure within 2% of ``runs/signoff.csv``.

==========================  =======  ======  =========================================
step                        result   time    outcome
==========================  =======  ======  =========================================
part_build                  PASS     45 s    synthesis, layout, extraction, GDS, views
part_flow_check             PASS     3 s     11 flow rules
part_equiv                  PASS     11 s    netlist equivalent to the RTL
part_scan                   PASS     3 s     8 chains of 463 flops shifted
part_signoff                PASS     378 s   SIGNOFF PASS, 29 checks
top_build                   PASS     216 s   synthesis, layout, SPEF, GDS, views
handoff_check               PASS     13 s    HANDOFF PASS, 16 sessions
top_flow_check              PASS     5 s     11 flow rules
top_check                   PASS     2 s     floorplan rules
top_scan                    PASS     6 s     9 chains shifted
flat_timing                 PASS     12 s    both modes, slow and fast
budgets                     PASS     8 s     2,552 port checks at each corner
xcheck                      PASS     2 s     XCHECK PASS
apb_reset                   PASS     1 s     APB_RESET PASS
top_signoff                 PASS     1148 s  SIGNOFF PASS, 31 checks
eco_build                   PASS     121 s   ECO on the routed partition, views,
                                             equivalence
part_eco_frozen             PASS     1 s     342 changed cells, table unchanged
part_eco_signoff            PASS     454 s   SIGNOFF PASS, 30 checks
top_eco_build               PASS     26 s    reset path stage, SPEF, GDS, views
top_eco_handoff_check       PASS     34 s    HANDOFF PASS, 16 sessions
top_eco_flat_timing         PASS     15 s    both modes, slow and fast
top_eco_budgets             PASS     9 s     2,552 port checks at each corner
top_eco_frozen              PASS     2 s     7 changed cells, table unchanged
top_eco_signoff             PASS     1223 s  SIGNOFF PASS, 32 checks
==========================  =======  ======  =========================================

The verdict lines of the four sign-off runs were::

    SIGNOFF PASS dpu_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS dpu_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS dpu_part-eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS dpu_top-eco: 32 passed; not applicable: rebuilt, faults

Short excerpts of the four runs, with their checks, verdicts and the main
slack, drop, power, clock, coverage and mutant items, are in
``runs/excerpts``. The layout pictures in ``doc/figures`` were drawn by
``flow/picture.py`` from this run's GDS of the top and the partition. The
layouts were also compared with those of the development build made for
R19: the final DEFs of all four configurations are the same.

1. Figures against runs R12 to R16
----------------------------------

The table below gives the figures of this run beside those of runs R12 to
R16, which were made at commit 59a2107. The RTL is the same. Slack is in ns.

=================================  ===========  ========  =======================================
figure                             R12 to R16   R20       reason
=================================  ===========  ========  =======================================
partition setup, sign-off          +0.326       +0.541    the partition was laid out again with a
                                                          front-end hold budget of -0.25 ns (R19
                                                          run d), and its worst path is now in the
                                                          filter of macropixel 7
partition hold, sign-off           +0.078       +0.082    same
top synthesized cells              16,947       17,321    the top is synthesized against the
                                                          partition's slow view, which changed
                                                          with the partition
top setup, sign-off                +0.265       +0.256    the top's hold repair at the partitions'
                                                          hold budgets and the kept port buffers
                                                          (R19 runs f and g)
top hold, sign-off                 +0.084       +0.087    same
top shift setup, sign-off          +4.03        +4.41     same
flat setup, ``func``               +0.166       +0.114    same; a ranger path of lane 1
flat hold, fast                    +0.010       +0.093    same
flat setup, ``shift``              +1.96        +2.40     same
budgets, least setup, hold spare   0.511,       0.309,    same; the setup figure is partition 3's
                                   0.063        0.110     ``scan_out[5]`` at the slow corner
partition ECO setup, hold          +0.322,      +0.474,   the new partition
                                   +0.100       +0.091
partition ECO cells changed        11.6%        11.7%     on the new partition, with two widened
                                                          spares moved
top ECO setup, hold                +0.265,      +0.256,   the new top
                                   +0.084       +0.087
top ECO cells resized              6            7         the new top's reset path buffers
mutants caught, part / part ECO    29, 27       29, 30    new cases of run R17
mutants caught, top / top ECO      28, 26       28, 28    new cases of run R17; the top's control
                                                          logic 19 of 20 against 17
static drop, partition, top        0.007%,      0.008%,   the new partition; the top is unchanged
                                   0.392%       0.392%
=================================  ===========  ========  =======================================

2. Earlier attempt
------------------

A first release run at commit 31c65c4 failed ``top_flow_check`` after the
top's build, and was stopped during the top's sign-off::

    FAIL flow_dpu_top_hold_slack_fast_ns -0.006

The flow check read slack with both corners loaded in one session, and the
SDC then took its reference register 0.18 ns after the fast corner's mean
arrival, so ``depth_data[14]`` seemed to miss hold at the fast corner.
Commit df98710 reads slack one corner a session, as sign-off does, and
fails a log that lacks any corner's slack figure (seen once with the fast
hold figure removed). This run was then started from a new clone.

3. Not run
----------

The release run does not include ``make ci``, which was run from scratch in
run R21, or the broken-view case of the hand-off check, which run R18
showed failing.
