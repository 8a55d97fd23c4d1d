.. ---------------------------------------------------------------------------
.. R28_release.rst : release 2.0, whole sign-off from a clean clone
.. ---------------------------------------------------------------------------

R28 Release 2.0 from a clean clone
==================================

Commit fecaea1 was cloned into a new folder, ``build/`` was linked to an
empty folder under ``/var/cache``, and ``make signoff``
(``tests/signoff_all.sh``) was run once on cores 0 to 10 of the machine,
with the layout runs at their pinned 8 threads. It rebuilt every level of
release 1.1 (both levels, the hysteresis ECO and the metal ECO) and both
levels of the second spin from the committed files, and ran every check.
All 54 steps passed in 1 hour 58 minutes 47 seconds of wall time. The
clone held no changed file afterwards.

==========================  =======  ======  =========================================
step                        result   time    outcome
==========================  =======  ======  =========================================
part_build                  PASS     36 s    synthesis, layout, extraction, GDS, views
part_signoff                PASS     326 s   SIGNOFF PASS, 29 checks
top_build                   PASS     182 s   synthesis, layout, SPEF, GDS, views
top_signoff                 PASS     1033 s  SIGNOFF PASS, 31 checks
part_eco_signoff            PASS     338 s   SIGNOFF PASS, 30 checks
top_eco_signoff             PASS     926 s   SIGNOFF PASS, 32 checks
part_metal_signoff          PASS     460 s   SIGNOFF PASS, 31 checks
top_metal_signoff           PASS     1000 s  SIGNOFF OPEN as expected, 31 checks
lp_part_build               PASS     99 s    spin partition: synthesis, layout,
                                             extraction, GDS, views
lp_spin_cases               PASS     2 s     both spin cases, BENCH PASS
lp_part_signoff             PASS     457 s   SIGNOFF PASS, 30 checks
lp_top_build                PASS     527 s   spin top: synthesis, layout, antenna
                                             stage, SPEF, GDS, views
lp_handoff_check            PASS     15 s    HANDOFF PASS, 16 sessions
lp_floorplan_checks         PASS     4 s     both levels, clock gates and their fault
lp_top_scan                 PASS     8 s     9 chains shifted
lp_flat_timing              PASS     12 s    both modes, slow and fast
lp_budgets                  PASS     8 s     derived set holds in all 4 instances
lp_sram_timing              PASS     11 s    both tops, slow and fast
lp_xcheck                   PASS     3 s     XCHECK PASS on RTL and netlists
lp_top_signoff              PASS     1053 s  SIGNOFF PASS, 31 checks
==========================  =======  ======  =========================================

The table leaves out the steps of release 1.1 whose outcome R23 gives and
which passed again, and the spin's flow, equivalence, scan, APB reset,
spare, power report and clock figure steps, which passed.

The verdict lines of the eight sign-off runs were::

    SIGNOFF PASS dpu_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS dpu_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS dpu_part-eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS dpu_top-eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS dpu_part-metal: 31 passed; not applicable: macros, rebuilt, levels
    SIGNOFF OPEN dpu_top-metal (not signed off): 31 passed; open: frozen; not applicable: rebuilt, faults
    SIGNOFF PASS dpu_part-lp: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS dpu_top-lp: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.1's top stays open on ``frozen`` alone, which ``signoff/pending``
holds with a ``tool:`` reason. The check was tried again in this run and
stopped as before::

    OPEN  frozen       0 of 1 items passed, 11 s
            error run: frozen.start is the final layout itself

The final DEFs of release 1.1's six levels are byte for byte those of
release run R23, and the spin's two are those of the development build of
run R27. Every figure of the spin in R27 came out the same here: power
17.566 mW and 140.153 mW, setup +0.418 and +0.288 ns, hold +0.089 and
+0.079 ns, flat setup +0.121 ns and hold +0.083 ns, and the clock figures.
Excerpts of the spin's two sign-off runs are in ``runs/excerpts``
(``dpu_part_lp_signoff.txt``, ``dpu_top_lp_signoff.txt``).

The draw of mutants left the survivors that R17 and R26 argue:
``g_pixel[7]`` ``load_enable`` stuck at 1 in the sums gate's enable and
``bin_update_q`` never reset in the partition, and ``accept_q`` never
reset and the tracker's peak compare with ``bin_update`` stuck at 1 at the
top.

CI
--

While the run went on cores 0 to 10, ``.ci/run`` ran in a clean clone on
cores 11 to 14, with an empty HOME and its own empty build folder. At
commit fecaea1 its release cases' freshness check failed on the new
``tests/cases/spin`` folder alone (``Only in tests/cases: spin``). Commit
62a5126 leaves that folder to the spin's own freshness check, and CI then
passed its 29 checks in 45 minutes 7 seconds, among them the spin's flow
through detailed routing beside release 1's (the spin's top in 807 s), its
early sign-off and checks, and the lock, design and bench checks of both
spin configurations. The first attempt's output and the passing run's
share one log, since the first was stopped while it wrote. On 4 cores
the function checks ran on one side core, which made CI longer than the
30 minutes aimed at on 8.
