.. ---------------------------------------------------------------------------
.. design_review.rst : findings of the architecture review and their cover
.. ---------------------------------------------------------------------------

=====================================
SEXTANS-DPU design review
=====================================

1. Findings
===========

The architecture was reviewed against the requirements before design work
started, by reviewers who had no part in the plan and worked concrete cases
through it. Each finding below gives the failing case, its severity, the fix
that the specification now carries, and the bench run or flow run that covers
it. A finding stays open until that run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The target moves from coarse bin 6 to 5 during a visit. Writing the
       tracker's new centre into the only gate field makes the ranger measure
       offsets from bin 6 against bin 5's start, 64 sub-bins short, and the
       moment mixes two origins across visits.
     - high
     - The gate in force stays fixed for all visits of one result. The
       tracker's peak replaces it only when the result is produced
       (specification 3.5 and 5.2).
     - bench run ``moving``: the target moves one coarse bin between visits and every depth record is checked against the model; passes
   * - DR-2
     - The background is taken from the raw rate while the sums hold flagged
       counts only. At 0.5 ambient firings a sub-bin with order 2 or 3 the
       ranger subtracts 3 to 11 times too much and gives no depth.
     - high
     - The partition accumulates the flagged counts outside the gate as a
       background sum, and the ranger scales it by the gate width over the
       outside width (specification 3.6 and 6.1).
     - bench run ``ambient``: two ambient levels with order changing by shot, depth and confidence checked against the model; passes
   * - DR-3
     - The lookup visits the macropixels at edges 2 to 9 while the new row's
       rates arrive at edges 7 to 14, so the second shot of a shaded row runs
       with a sunlit row's order.
     - high
     - The lookup runs only in cycles 248 to 255 of a shot and applies from
       the next shot. The first shot of a visit uses the loaded order and
       window (specification 3.4).
     - bench run ``ambient``: bright and dark rows alternate and the stored order of each shot's row is read back; passes
   * - DR-4
     - The 144-bit waveform bus on met3 across a 50 um north band has 73
       tracks for 144 nets, and 144 west-edge pins need 98 um.
     - high
     - North band of 130 um (190 met3 tracks) and a die of about 3,060 x
       1,730 um.
     - top global and detailed route: the north band's 186 met3 tracks carry the 144 nets with 0 router violations; flat timing of the waveform path passes (section 2, R07)
   * - DR-5
     - A row marker 100 cycles after reset collides with the initializer or
       loads power-up contents, and the first marker after INIT_DONE writes
       foreign state over row 0.
     - high
     - Row markers are ignored and counted until ENABLE, which can be set
       only after INIT_DONE. A row-loaded flag per lane makes the first swap
       read only (specification 5.4 and 5.5).
     - bench run ``init``: markers during initialization are counted and ignored, and the first swap after INIT_DONE for row 0 and another row is checked; the four-state reset check passes
   * - DR-6
     - An APB write to the settings of the loaded row is overwritten at the
       next write-back, and reads return pre-visit values.
     - medium
     - Context accesses end with PSLVERR on a loaded row and before
       INIT_DONE, and wait while a swap runs (specification 5.6).
     - bench run ``init``: APB writes and reads of the loaded row, of another row during a swap and before INIT_DONE; passes
   * - DR-7
     - ``presetn`` pulses during a context read that waits for a swap, and
       the late acknowledge of the old read answers a new write.
     - medium
     - Four-phase handshake. The ``clk`` side withholds the acknowledge of a
       request seen before the reset and raises none until the request is
       low (specification 8.2).
     - bench run ``apb_reset``: presetn at 44 points of a waiting context read, then a write in the first cycle after it; passes
   * - DR-8
     - A rate filter with 2 fraction bits and shift 6 stalls at 54.25 counts
       against a true 70 and never crosses a breakpoint at 64.
     - medium
     - The rate has 6 fraction bits for shifts up to 6, and the window count
       saturates at 12 bits (specification 3.3).
     - model unit tests of the filter at every shift, and bench run ``rate``: breakpoints at and just below the settled rate at shift 6; pass
   * - DR-9
     - A 100 um context channel holds about 230,000 um2 of top cells and
       about 156 nets cross its centre against 147 met3 tracks.
     - medium
     - Context channel of 140 um, and ranger records travel over one 49-bit
       link from lane to lane (specification 6.2).
     - top global route and the review of section 2: the channel grew to 240 um (DR-11)
   * - DR-10
     - The SRAM address and mask pins carry a 0.04 ns slew limit that no
       cell meets at the slow corner, and 10 port 0 pins were placed on the
       wrong edge.
     - medium
     - Address and control drivers stand at the west-edge pins in the column
       gap. The pins are listed as macro-pin cases held to the SDC's
       transition limit.
     - sign-off ``electrical`` at every corner with the pins listed as macro-pin cases

2. Review of the floorplan change
=================================

The first global route of the top overfilled 45% of the die, and the context
channel was raised from 140 um to 240 um. The changed plan was reviewed in the
same way, against the requirements, the plan and the measured layout of that
run. The findings and their outcomes are below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-11
     - Partition 3's scan outputs reach the top's west-edge ``scan_out``
       pins over about 3 mm of wire. They use 7.04 to 7.40 ns outside against
       the 7.0 ns budget, so the budgets fail in one instance.
     - high
     - The top's repair times the partition's pins at their budgets, so it
       no longer leaves slow buffer chains on the scan outputs; they now use
       at most 6.78 ns of 7.0 ns. The proposed end flop beside partition 3
       was not needed and was not built.
     - ``make budgets`` at both corners (R09)
   * - DR-12
     - The specification gave 5.0 ns to the row-marker outputs, which use
       5.15 to 6.08 ns outside in all four instances.
     - medium
     - The row-marker outputs get 6.5 ns outside, since the lane's address
       registers of both banks stand at least 760 um north of the pins
       (specification 11).
     - ``make budgets`` at both corners
   * - DR-13
     - Bank B's read word reaches partition 3 with 73 ps to spare, and the
       top's registers that meet partition ports are clocked 0.3 to 0.8 ns
       after the partition's mean arrival, against the plan's balance.
     - medium
     - No change to the tree. With the budget-timed repair every partition
       input keeps at least 0.216 ns of its budget, and flat timing passes.
       The top's registers stay 0.3 to 0.8 ns later than the partitions'
       mean arrival, which the budgets now absorb.
     - ``make budgets`` and ``make flat-timing`` (R09)
   * - DR-14
     - The floorplan table gave a partition height and channel height that
       the outline did not have, and utilization figures that did not
       follow from the stated areas.
     - low
     - The table and text give the measured outline and areas.
     - specification 10.1
   * - DR-15
     - Each met5 strap of the top is a supply pin over its whole length, so
       the drop check feeds every strap along its length and reads 0.04%
       where a feed at the strap ends gives about 0.4%.
     - low
     - The drop check takes its sources at the strap ends on the die edge
       (``signoff/dpu_top_sources.toml``, written from the final DEF).
     - sign-off ``ir`` of the top (R10)

3. Second review of the plan
============================

A second reading of the plan and the requirements raised the cases below.
None of them has a directed test yet, and none was run on the design in the
session that recorded them. Each is given with its status against the
specification as it stands.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 46

   * - id
     - case
     - severity
     - status
   * - DR-16
     - The gate is centred on a 64-sub-bin tracker bin and is at most 64
       sub-bins wide, so an echo near a bin edge is cut in half, and with a
       32-sub-bin gate an echo at sub-bin 70 fills bin 1 on every visit
       while the gate (80 to 111) never reaches it.
     - high
     - open: the specification (3.2, 3.5) has this behaviour; a fix changes
       the gate placement and the context fields
   * - DR-17
     - The guard cycles blank sub-bins 0 to 63 of a visit's first shot for
       the gate and the tracker, while the background covers both shots'
       outside sub-bins, so a gate near the shot's start is over-corrected
       and its target lost.
     - high
     - open: the specification (2.3, 3.6, 6.1) scales the background by the
       full outside width
   * - DR-18
     - The outgoing row's last 12 cycles would count in the new row's rate.
     - medium
     - handled: the window count is cleared after cycle 243 and the first
       shot of a visit makes no update (specification 3.3). Open beside it:
       with one shot a visit the rate never updates.
   * - DR-19
     - A reset of one domain during an APB transfer corrupts the other
       domain's sampled fields: ``rst_n`` clearing the read data, or
       ``presetn`` clearing the request fields just before the ``clk`` side
       takes them.
     - medium
     - handled for the read data, which has no reset (R09); open for the
       request fields, whose reset can turn a write into a read of ``ID``
       that has no effect, so the write is lost rather than corrupted
   * - DR-20
     - Sums that saturate one at a time give a depth wrong by metres.
     - medium
     - handled: a cycle that would take any sum past its limit changes none
       of them (specification 3.6), so the ratio stays that of the sums
       before saturation
   * - DR-21
     - The trailing coincidence window flags only the end of an echo when
       order and window are high, so the centroid of a still target moves
       with the ambient settings.
     - medium
     - open: the specification (3.1) defines the trailing window
