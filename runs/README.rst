.. ---------------------------------------------------------------------------
.. README.rst : table of flow and sign-off runs
.. ---------------------------------------------------------------------------

=====================================
SEXTANS-DPU runs
=====================================

1. Table
========

Each row below is a run that was made on this project's own scripts, at the
slow corner (ss, 1.60 V, 100 C) unless it says otherwise. Slack is in ns.
Overflow is the global router's count of edges over their adjusted capacity,
and DRC the router's count of violations. The records in this folder give the
cause and fix of each run that decided something.

.. list-table::
   :header-rows: 1
   :widths: 6 8 18 8 8 8 10 6 18

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
   * - R01
     - part
     - placed, ideal clock
     - +0.548
     - 0
     - -0.177
     - n/a
     - n/a
     - 16,856 cells, 173,769 um2 synthesized; 63.7% placed
   * - R02
     - top
     - placed, ideal clock, partition abstract from R01
     - +0.440
     - 0
     - +0.272
     - n/a
     - n/a
     - 17,141 cells; die 5.19 mm2
   * - R03
     - part
     - detailed route, extracted
     - +0.232
     - 0
     - +0.092 (fast)
     - 551 edges, 630 tracks
     - 0
     - 216,350 um2, 65.5%
   * - R04
     - part
     - sign-off, whole
     - +0.405
     - 0
     - +0.073 (fast)
     - n/a
     - 0
     - SIGNOFF FAIL: mutants 25 of 30, record
   * - R05
     - part
     - sign-off, whole, recorded
     - +0.405
     - 0
     - +0.073 (fast)
     - n/a
     - 0
     - SIGNOFF PASS, 27 checks

2. RTL freeze
=============

The partition's RTL is frozen at R05, with an outline of 703.1 x 486.88 um
(0.342 mm2). The top's RTL and outline are stated here once the top signs off.
After freeze an RTL change needs a reason from a report, a review or a failing
test.
