.. ---------------------------------------------------------------------------
.. R18_handoff.rst : hand-off SDCs per mode and the check of every view
.. ---------------------------------------------------------------------------

R18 Hand-off views in both modes and their check
================================================

Before this run each level's views held one SDC, written by the final stage
in mode ``func`` alone, with every ``set_driving_cell`` naming the slow
library. The top's views also held copies of the committed SDCs of both
modes, which source the sign-off tool's helper file and so do not stand
alone. ``make handoff`` now writes one SDC for each mode of each level with
``flow/mode_sdc.tcl`` and ``flow/top/mode_sdc.tcl``: the committed SDC is
read on the final database with the clocks propagated and all three corners
and their SPEFs loaded, and ``write_sdc`` writes it out. The run was made on
a fresh build of both levels at the frozen design (R12 and R14). In this
build folder the first ``make handoff`` also ran the partition's flow and
the top's stages up to the clock tree again, and the top's later stages
found their inputs unchanged.

=======================  ================================  ================================
SDC views                before                            R18
=======================  ================================  ================================
partition                ``dpu_part.sdc``, ``func`` only   ``dpu_part_func.sdc``,
                                                           ``dpu_part_shift.sdc``
top                      ``dpu_top.sdc``, ``func`` only,   ``dpu_top_func.sdc``,
                         and the two committed SDCs        ``dpu_top_shift.sdc``
files sourced            the helper file (copies)          none
driving cells            slow library named                no library named
reference pin chosen on  slow and fast, no parasitics      three corners, their SPEFs
=======================  ================================  ================================

``at_mean_arrival`` gave ``-clock`` and ``-reference_pin`` with the clock pin
of the register nearest the mean arrival at all three corners. It picked the
same pins in both modes, listed below with the means. The final stage's own
SDC had taken ``g_pixel[0].u_accumulator.background_q[11]$_DFF_PN0_/CLK`` at
the partition.

========  =====  ========================================================  =====================
level     clock  reference pin                                             mean arrival, ns
                                                                           (slow, typ., fast)
========  =====  ========================================================  =====================
dpu_part  clk    ``g_pixel[3].u_filter.flagged_count_q[2]$_DFF_PN0_/CLK``  2.187, 1.204, 0.808
dpu_top   clk    ``u_rcu.u_lane0.u_ranger.quotient_q[12]$_DFFE_PP_/CLK``   4.574, 2.516, 1.677
dpu_top   pclk   ``u_apb.wdata_q[23]$_DFFE_PP_/CLK``                       0.692, 0.391, 0.266
========  =====  ========================================================  =====================

1. Check of the views
---------------------

``make handoff-check`` loaded every view in 16 fresh sessions on three cores
and passed in 32 to 43 s over three runs (``HANDOFF PASS 16 sessions``). Each
level's LEF, netlist and three Liberty views agreed on its pins (336 at the
partition, 987 at the top), and each GDS held its top cell with the LEF's
outline and no empty or undefined cell (183 cells below the partition, 395
below the top). The timing sessions gave the slacks below, in ns. No session
printed a warning. The drivers left without parasitics have no load (310 at
the partition and 417 at the top): unused carry outputs, the spare cells'
outputs, the unused output of each tie cell and, at the top, the SRAMs'
unused read port. check_setup listed only the items of
``tests/handoff/known.tcl``.

========  =====  =======  ========  ========
level     mode   corner   setup     hold
========  =====  =======  ========  ========
dpu_part  func   slow     +0.193    +0.397
dpu_part  func   typical  +1.204    +0.176
dpu_part  func   fast     +1.483    +0.092
dpu_part  shift  slow     +20.380   +0.397
dpu_part  shift  typical  +21.912   +0.176
dpu_part  shift  fast     +22.535   +0.092
dpu_top   func   slow     +0.166    +0.341
dpu_top   func   typical  +2.621    +0.151
dpu_top   func   fast     +3.216    +0.073
dpu_top   shift  slow     +3.947    +0.401
dpu_top   shift  typical  +6.438    +0.151
dpu_top   shift  fast     +7.446    +0.073
========  =====  =======  ========  ========

Setup at the slow corner is the flow's own figure after extraction at both
levels (+0.193 and +0.166 ns). Hold at the fast corner reads lower than the
flow's (+0.092 against +0.095 ns at the partition, +0.073 against +0.082 ns
at the top). The check times one corner in each session, counts the budgets
from the hand-off SDC's reference pin and, at the top, reads the kit's SRAM
view where the flow reads a copy without the SRAM's pin slew limit. Which of
these moves hold was not traced. The top's shift setup is bound by the
9.259 ns limit on the reset paths, which shift mode keeps.

The same script, run by hand on the ECO'd partition's views
(``build/part_eco/views``, written by ``make part-eco-views`` with the new
rule), passed its 8 sessions: setup +0.187, +1.192 and +1.467 ns and hold
+0.423, +0.204 and +0.100 ns in ``func`` at slow, typical and fast.

2. Check on broken views
------------------------

``make handoff-check-broken`` copies the partition's views at run time and
breaks one view in each copy with ``tests/handoff/break_view.py``. The check
failed on both, as it must, and named the fault::

    break_view: build/checks/handoff/broken/spef/views/dpu_part_slow.spef, net cfg_valid dropped
    handoff_check: dpu_part func  slow    FAIL 1 loaded drivers without parasitics and 0 partly annotated  [9 s]
        exit code 1
        no result line in build/checks/handoff/broken/spef/dpu_part/func_slow/session.log
        unannotated cfg_valid
    HANDOFF FAIL 1 of 1 sessions, 9 s
    break_view: build/checks/handoff/broken/sdc/views/dpu_part_func.sdc, port cfg_valid renamed cfg_valid_renamed
    handoff_check: dpu_part func  slow    FAIL Warning 366: dpu_part_func.sdc line 88, port 'cfg_valid_renamed' not found.  [8 s]
        Warning 366: dpu_part_func.sdc line 89, port 'cfg_valid_renamed' not found.
        Warning 366: dpu_part_func.sdc line 775, port 'cfg_valid_renamed' not found.
        check_setup lists 2 items that known.tcl does not name
        exit code 1
        no result line in build/checks/handoff/broken/sdc/dpu_part/func_slow/session.log
        check_setup lists cfg_valid
        check_setup lists u_config.valid_q$_DFF_PN0_/D
    HANDOFF FAIL 1 of 1 sessions, 8 s
    handoff-check-broken: both cases failed as they must

A missing view was also tried by hand, on a folder that held only the
netlist and the ``func`` SDC: every session failed on its missing files.

3. Not checked
--------------

- The ECO'd top has no hand-off views, since ``eco/top_eco.mk`` has no rule
  for them, so they were neither built nor checked. The ECO'd partition's
  views are checked only by hand, as above.
- Slack is printed and not judged. Sign-off extracts its own parasitics and
  reads the committed SDCs, whose reference pin it picks at each corner
  alone, and the two were not compared.
- The Liberty views were not timed against the netlist and SPEF they model,
  the LEF's pin shapes were not compared with the GDS beyond the outline,
  and the SPEFs were not compared with the layout.
- ``tests/signoff_all.sh`` was not run whole with the new line.
  ``make handoff-check-broken`` runs in neither that script nor CI.
- Build folders from before this run keep their old ``dpu_part.sdc`` and
  ``dpu_top.sdc``, which ``make`` no longer writes or removes.
