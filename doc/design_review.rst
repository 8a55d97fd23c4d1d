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
     - open
   * - DR-2
     - The background is taken from the raw rate while the sums hold flagged
       counts only. At 0.5 ambient firings a sub-bin with order 2 or 3 the
       ranger subtracts 3 to 11 times too much and gives no depth.
     - high
     - The partition accumulates the flagged counts outside the gate as a
       background sum, and the ranger scales it by the gate width over the
       outside width (specification 3.6 and 6.1).
     - open
   * - DR-3
     - The lookup visits the macropixels at edges 2 to 9 while the new row's
       rates arrive at edges 7 to 14, so the second shot of a shaded row runs
       with a sunlit row's order.
     - high
     - The lookup runs only in cycles 248 to 255 of a shot and applies from
       the next shot. The first shot of a visit uses the loaded order and
       window (specification 3.4).
     - open
   * - DR-4
     - The 144-bit waveform bus on met3 across a 50 um north band has 73
       tracks for 144 nets, and 144 west-edge pins need 98 um.
     - high
     - North band of 130 um (190 met3 tracks) and a die of about 3,060 x
       1,730 um.
     - open
   * - DR-5
     - A row marker 100 cycles after reset collides with the initializer or
       loads power-up contents, and the first marker after INIT_DONE writes
       foreign state over row 0.
     - high
     - Row markers are ignored and counted until ENABLE, which can be set
       only after INIT_DONE. A row-loaded flag per lane makes the first swap
       read only (specification 5.4 and 5.5).
     - open
   * - DR-6
     - An APB write to the settings of the loaded row is overwritten at the
       next write-back, and reads return pre-visit values.
     - medium
     - Context accesses end with PSLVERR on a loaded row and before
       INIT_DONE, and wait while a swap runs (specification 5.6).
     - open
   * - DR-7
     - ``presetn`` pulses during a context read that waits for a swap, and
       the late acknowledge of the old read answers a new write.
     - medium
     - Four-phase handshake. The ``clk`` side withholds the acknowledge of a
       request seen before the reset and raises none until the request is
       low (specification 8.2).
     - open
   * - DR-8
     - A rate filter with 2 fraction bits and shift 6 stalls at 54.25 counts
       against a true 70 and never crosses a breakpoint at 64.
     - medium
     - The rate has 6 fraction bits for shifts up to 6, and the window count
       saturates at 12 bits (specification 3.3).
     - open
   * - DR-9
     - A 100 um context channel holds about 230,000 um2 of top cells and
       about 156 nets cross its centre against 147 met3 tracks.
     - medium
     - Context channel of 140 um, and ranger records travel over one 49-bit
       link from lane to lane (specification 6.2).
     - open
   * - DR-10
     - The SRAM address and mask pins carry a 0.04 ns slew limit that no
       cell meets at the slow corner, and 10 port 0 pins were placed on the
       wrong edge.
     - medium
     - Address and control drivers stand at the west-edge pins in the column
       gap. The pins are listed as macro-pin cases held to the SDC's
       transition limit.
     - open
