.. ---------------------------------------------------------------------------
.. R23_release.rst : release 1.1, whole sign-off from a clean clone
.. ---------------------------------------------------------------------------

R23 Release 1.1 from a clean clone
==================================

Commit 3e1e6ef was cloned into a new folder, ``build/`` was linked to an
empty folder under ``/var/cache``, and ``make signoff``
(``tests/signoff_all.sh``) was run once on all 15 cores of the machine, with
the layout runs at their pinned 8 threads. It rebuilt both levels, both ECO
configurations of release 1.0 and the metal ECO of release 1.1 from the
committed files, and ran every check. All 34 steps passed in 1 hour 42 minutes 25 seconds of
wall time. The clone held no changed file afterwards, and the record checks
found every figure within 2% of ``runs/signoff.csv``.

A first attempt at commit 3b7b733 was stopped at the metal ECO partition's
sign-off, whose ``size`` and ``equiv`` checks found no synthesized netlist:
nothing in the layout reads the patched RTL's netlist, and no step of the
whole run made it, while the development build held it from an earlier
run. The whole run now synthesizes it first (commit b43385e).

==========================  =======  ======  =========================================
step                        result   time    outcome
==========================  =======  ======  =========================================
part_build                  PASS     43 s    synthesis, layout, extraction, GDS, views
part_flow_check             PASS     3 s     11 flow rules
part_equiv                  PASS     10 s    netlist equivalent to the RTL
part_scan                   PASS     3 s     8 chains of 463 flops shifted
part_signoff                PASS     401 s   SIGNOFF PASS, 29 checks
top_build                   PASS     251 s   synthesis, layout, SPEF, GDS, views
handoff_check               PASS     17 s    HANDOFF PASS, 16 sessions
top_flow_check              PASS     7 s     11 flow rules
top_check                   PASS     1 s     floorplan rules
top_scan                    PASS     10 s    9 chains shifted
flat_timing                 PASS     14 s    both modes, slow and fast
budgets                     PASS     11 s    2,552 port checks at each corner
xcheck                      PASS     2 s     XCHECK PASS
apb_reset                   PASS     1 s     APB_RESET PASS
top_signoff                 PASS     1260 s  SIGNOFF PASS, 31 checks
eco_build                   PASS     134 s   hysteresis ECO, views, equivalence
part_eco_frozen             PASS     1 s     frozen table unchanged
part_eco_signoff            PASS     452 s   SIGNOFF PASS, 30 checks
top_eco_build               PASS     27 s    reset path stage, SPEF, GDS, views
top_eco_handoff_check       PASS     29 s    HANDOFF PASS, 16 sessions
top_eco_flat_timing         PASS     13 s    both modes, slow and fast
top_eco_budgets             PASS     9 s     2,552 port checks at each corner
top_eco_frozen              PASS     2 s     frozen table unchanged
top_eco_signoff             PASS     1308 s  SIGNOFF PASS, 32 checks
metal_model                 PASS     73 s    136 unit tests of the patched model
metal_build                 PASS     50 s    synthesis, metal ECO, views,
                                             equivalence, spare inventory
part_metal_signoff          PASS     562 s   SIGNOFF PASS, 31 checks
top_metal_build             PASS     31 s    top copied, GDS, views
metal_masks                 PASS     190 s   no base layer changed at either level;
                                             the hysteresis ECO fails as it must
top_metal_handoff_check     PASS     16 s    HANDOFF PASS, 16 sessions
top_metal_flat_timing       PASS     15 s    both modes, slow and fast
top_metal_budgets           PASS     10 s    2,552 port checks at each corner
top_metal_kept              PASS     2 s     DEF and netlist equal release 1.0's
top_metal_signoff           PASS     1187 s  SIGNOFF OPEN as expected, 31 checks
==========================  =======  ======  =========================================

The verdict lines of the six sign-off runs were::

    SIGNOFF PASS dpu_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS dpu_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS dpu_part-eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS dpu_top-eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS dpu_part-metal: 31 passed; not applicable: macros, rebuilt, levels
    SIGNOFF OPEN dpu_top-metal (not signed off): 31 passed; open: frozen; not applicable: rebuilt, faults

The top of release 1.1 is open on ``frozen`` alone, which ``signoff/pending``
holds with a ``tool:`` reason: the sign-off command refuses a frozen start
equal to the final layout, and the top's DEF equals release 1.0's byte for
byte (``top_metal_kept``).

The final DEFs of the partition, the top and both release 1.0 ECO levels are
the same as those of release run R20, and the metal ECO partition's DEF is
the same as that of the development build of R22. Excerpts of the two new
sign-off runs are in ``runs/excerpts`` (``dpu_part_metal_signoff.txt``,
``dpu_top_metal_signoff.txt``), beside the mask lists of both levels
(``dpu_part_masks.txt``, ``dpu_top_masks.txt``). The picture
``doc/figures/dpu_part_metal_eco.png`` was drawn by
``flow/eco/mask_picture.py`` from this run's GDS.

CI
--

While the first attempt ran on cores 0 to 10, ``.ci/run`` ran at commit
3b7b733 in a clean clone on cores 11 to 14, with an empty HOME and its own
empty build folder. It passed its 21 checks in 55 minutes 29 seconds, among
them the patched model's tests (``metal_model``) and the function checks of
the metal ECO's partition. The commits from 3b7b733 to 3e1e6ef change the
whole run and the picture rule, and no step of CI. CI was not run again at
3e1e6ef.
