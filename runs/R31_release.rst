.. ---------------------------------------------------------------------------
.. R31_release.rst : release 2.1, whole sign-off from a clean clone
.. ---------------------------------------------------------------------------

R31 Release 2.1 from a clean clone
==================================

Commit f8ac343 was cloned into a new folder, ``build/`` was linked to an
empty folder under ``/var/cache``, and ``make signoff``
(``tests/signoff_all.sh``) was run once on the machine's 15 cores, with
the layout runs at their pinned 8 threads and nothing else running. It
rebuilt every level of release 1.1 (both levels, the hysteresis ECO and
the metal ECO), both levels of release 2.0 and release 2.1's top from the
committed files, and ran every check. All 66 steps passed in 3 hours 1
minute 46 seconds of wall time. The clone held no changed file afterwards.

==========================  =======  ======  =========================================
step                        result   time    outcome
==========================  =======  ======  =========================================
part_signoff                PASS     428 s   SIGNOFF PASS, 29 checks
top_signoff                 PASS     1306 s  SIGNOFF PASS, 31 checks
top_eco_signoff             PASS     1433 s  SIGNOFF PASS, 32 checks
part_metal_signoff          PASS     568 s   SIGNOFF PASS, 31 checks
top_metal_signoff           PASS     1085 s  SIGNOFF OPEN as expected, 31 checks
lp_part_signoff             PASS     554 s   SIGNOFF PASS, 30 checks (11 faults)
lp_top_build                PASS     695 s   release 2.0's top, antenna stage, views
lp_top_signoff              PASS     1244 s  SIGNOFF PASS, 31 checks
lp_b_top_build              PASS     533 s   release 2.1's top: synthesis, layout,
                                             SPEF, GDS, views
lp_b_handoff_check          PASS     16 s    HANDOFF PASS
lp_b_top_scan               PASS     10 s    9 chains shifted, spare registers in
lp_b_top_equiv              PASS     10 s    equivalence with the spare registers
lp_b_flat_timing            PASS     15 s    both modes, slow and fast
lp_b_budgets                PASS     11 s    derived set holds in all 4 instances
lp_b_top_signoff            PASS     1282 s  SIGNOFF PASS, 31 checks
lp_b_clock_figures          PASS     9 s     every figure PASS; fails on release
                                             2.0's top as it must
==========================  =======  ======  =========================================

The table leaves out the other steps, all passed: release 1.1's builds and
checks, whose outcomes R23 gives, release 2.0's, which R28 gives, and
release 2.1's flow, floorplan, clock gate, SRAM timing, four-state, APB
reset and spare steps.

The verdict lines of the nine sign-off runs were::

    SIGNOFF PASS dpu_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS dpu_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS dpu_part-eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS dpu_top-eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS dpu_part-metal: 31 passed; not applicable: macros, rebuilt, levels
    SIGNOFF OPEN dpu_top-metal (not signed off): 31 passed; open: frozen; not applicable: rebuilt, faults
    SIGNOFF PASS dpu_part-lp: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS dpu_top-lp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS dpu_top-lp-b: 31 passed; not applicable: frozen, rebuilt, faults

Release 1.1's top stays open on ``frozen`` alone, which ``signoff/pending``
holds with a ``tool:`` reason. The check was tried again in this run and
stopped as before::

    OPEN  frozen       0 of 1 items passed, 7 s
            error run: frozen.start is the final layout itself

The final DEFs of release 1.1's six levels and release 2.0's two are byte
for byte those of the references kept from runs R23 and R27 (compared
with ``cmp``), and release 2.1's top is that of run R30 c. The clock
figures of the new top came out as in R30::

    mean_arrival                   4.032 ns      4.2 ns at most     PASS
    top_skew                       0.603 ns      0.741 ns at most   PASS
    skew_with_partitions           0.574 ns      0.741 ns at most   PASS
    clock_figures: PASS

The run took an hour longer than R28's two hours: release 2.1's top adds
about 30 minutes, and the sign-off runs of the tops took 1,085 to 1,433 s
each here, against 926 to 1,053 s in R28.

CI
--

At commit b782eb2, whose code is the release commit's, ``.ci/run`` ran
alone on the 15 cores with an empty HOME before this run: 34 passed, 0
failed in 1,506 s (25 min 6 s).
