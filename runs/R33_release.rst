.. ---------------------------------------------------------------------------
.. R33_release.rst : release 2.2, whole sign-off from a clean clone
.. ---------------------------------------------------------------------------

R33 Release 2.2 from a clean clone
==================================

Commit fa634d8 was cloned into a new folder, ``build/`` was linked to an
empty folder under ``/var/cache``, and ``make signoff``
(``tests/signoff_all.sh``) was run once on the machine's 15 cores, with
the layout runs at their pinned 8 threads. It rebuilt every level of
release 1.1 (both levels, the hysteresis ECO and the metal ECO), both
levels of release 2.0, release 2.1's top and release 2.2's metal change of
that top from the committed files, and ran every check. All 86 steps
passed in 4 hours 8 minutes 47 seconds of wall time (peak resident memory
7.0 GB). The clone held no changed file afterwards.

Two earlier starts of the same run were stopped after 33 and 6 minutes,
with every step until then passed, to take in the commits that add the
drain mutants and their proofs (3910c40) and the netlist faults
(fa634d8); each start cloned the newest commit into an empty folder.
Beside this third start the machine ran nothing but log reading and the
editing of documents.

==========================  =======  ======  =========================================
step                        result   time    outcome
==========================  =======  ======  =========================================
part_signoff                PASS     416 s   SIGNOFF PASS, 29 checks
top_signoff                 PASS     1236 s  SIGNOFF PASS, 31 checks
top_eco_signoff             PASS     1413 s  SIGNOFF PASS, 32 checks
part_metal_signoff          PASS     593 s   SIGNOFF PASS, 31 checks
top_metal_signoff           PASS     1328 s  SIGNOFF OPEN as expected, 31 checks
lp_part_signoff             PASS     669 s   SIGNOFF PASS, 30 checks
lp_top_signoff              PASS     1341 s  SIGNOFF PASS, 31 checks
lp_b_top_signoff            PASS     1396 s  SIGNOFF PASS, 31 checks
lp_b_clock_figures          PASS     10 s    every figure PASS; fails on release
                                             2.0's top as it must
drain_model                 PASS     85 s    the patched model's tests
drain_latency               PASS     29 s    window 6 (least safe 5), L = 2;
                                             first access; twelve release cases
drain_cases                 PASS     8 s     three cases with the monitor, RTL
drain_faults                PASS     85 s    8 of 8 faults caught
drain_mutants               PASS     241 s   21 of 25 fail over APB, 1 in the
                                             monitor alone, 3 listed survivors
drain_mutant_proofs         PASS     112 s   3 survivors equivalent, 3 controls
                                             different
drain_top_build             PASS     82 s    synthesis, the ECO stage, final,
                                             SPEF, GDS, views, spare names
drain_netlist_cases         PASS     14 s    synthesized and routed netlists
drain_netlist_faults        PASS     19 s    3 of 3 netlist faults caught
drain_top_equiv             PASS     16 s    routed netlist equal to the
                                             patched RTL
drain_flat_timing           PASS     17 s    both modes, slow and fast
drain_budgets               PASS     12 s    one set holds in all 4 instances
drain_masks                 PASS     1193 s  8 masks changed, mcon to met4;
                                             nothing below mcon
drain_top_signoff           PASS     1418 s  SIGNOFF OPEN as expected, 31 checks
drain_clock_figures         PASS     5 s     every figure PASS
==========================  =======  ======  =========================================

The table leaves out the other steps, all passed: release 1.1's builds and
checks, whose outcomes R23 gives, release 2.0's (R28), release 2.1's
(R31), and release 2.2's hand-off, scan, SRAM timing, four-state and spare
steps.

The verdict lines of the ten sign-off runs were::

    SIGNOFF PASS dpu_part: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS dpu_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS dpu_part-eco: 30 passed; not applicable: macros, rebuilt, levels, faults
    SIGNOFF PASS dpu_top-eco: 32 passed; not applicable: rebuilt, faults
    SIGNOFF PASS dpu_part-metal: 31 passed; not applicable: macros, rebuilt, levels
    SIGNOFF OPEN dpu_top-metal (not signed off): 31 passed; open: frozen; not applicable: rebuilt, faults
    SIGNOFF PASS dpu_part-lp: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS dpu_top-lp: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS dpu_top-lp-b: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF OPEN dpu_top-lp-b-metal (not signed off): 31 passed; open: frozen, electrical; not applicable: rebuilt

Release 2.2's top is not signed off. Its two open items are those of R32,
unchanged, and both stand in ``signoff/pending``::

    OPEN  electrical   9 of 19 items passed, 127 s
            fail slew/func/ss_100C_1v60: 168 pins over; worst spare_125/B 2.899 ns (at most 0.5)
            fail capacitance/func/ss_100C_1v60: 9 pins over; worst u_regs.enable_q$_DFFE_PP0P_/Q 207.2 fF (at most 115.4)
    OPEN  frozen       7 of 8 items passed, 241 s

Its ``record`` check, which R32 wrote with ``--record``, compared the 19
recorded figures with this run's and passed. Release 1.1's top stays open
on ``frozen`` alone, which ``signoff/pending`` holds with a ``tool:``
reason. The check was tried again in this run and stopped as before
("frozen.start is the final layout itself"); on release 2.2's top it ran
and failed its li1 item on the new mcon vias, as in R32.

The final DEFs of release 1.1's six levels, release 2.0's two, release
2.1's top and release 2.2's top are byte for byte those kept from runs
R23, R27, R30 c and R32 (compared with ``cmp`` after the run). The clock
figures of release 2.2's top came out as in R32: 4.040 ns mean arrival,
0.592 ns top skew, 0.559 ns skew with the partitions, 102.6 ps clock pin
slew, trunk slew 0.264 ns at the slow corner. Its flat timing gave
+3.065 ns setup and +0.091 ns hold at the fast corner in ``func``, and
+2.468 / +0.485 ns (slow) and +6.757 / +0.091 ns (fast) in ``shift``.

The run took an hour longer than R31's three hours: release 2.2's lane
adds 78 minutes, of which the mask list takes 20 and the sign-off run 24.

CI
--

After the run, ``.ci/run`` ran alone on the 15 cores with an empty HOME
in a clone of the release commit fa634d8: 38 passed, 0 failed in 1,751 s
(29 min 11 s), under the aim of 30 minutes. The three patched copies,
now made by one parallel make, took 78 s (the ``sources`` check), where
the measurement at 2a9f810 spent 5 min 7 s on them one after another
(39 of 39 in 32 min 25 s then, one check more since the copies counted as
two). The critical path is the second spin's flow beside release 1's:
the spin's top 729 s, release 2.1's top 510 s, and release 2.2's route,
early sign-off and equivalence 29, 84 and 19 s.

