.. ---------------------------------------------------------------------------
.. integration.rst : notes for placing SEXTANS-DPU in the chip
.. ---------------------------------------------------------------------------

=====================================
SEXTANS-DPU integration notes
=====================================

1. Hand-off views
=================

``make handoff`` builds the views of both levels from a clean checkout. The
top is delivered as one hardened block with its partitions, SRAMs and GDS
merged in. The views are listed below.

================================  =============================================
view                              content
================================  =============================================
``dpu_top.gds``                   merged layout: top cells, four partitions,
                                  eight SRAMs
``dpu_top.lef``                   abstract with pins, met1 to met5 blockages
                                  and the met4 and met5 supply straps
``dpu_top_{slow,typical,fast}``   timing views, one corner each
``.lib``
``dpu_top.v``                     netlist, partitions as ``dpu_part`` cells
``dpu_top_{slow,typical,fast}``   parasitics of the top level
``.spef``
``dpu_top.sdc``                   constraints of ``func`` as the flow ends
``dpu_part.*``                    the same views of the partition, for flat
                                  timing
================================  =============================================

The slow corner is ss, 1.60 V, 100 C with maximum RC. The fast corner is ff,
1.95 V, -40 C with minimum RC. The SRAMs have a typical timing view only, so
they are derated by 10% at the other corners and their figures are estimates.

2. Placement in the chip
========================

The block is 3,060.38 x 1,849.60 um. The front-end buses enter on the south
edge, each under the partition that it feeds, with ``clk`` and ``rst_n`` at
the middle of that edge. The depth stream leaves on the east edge, the APB and
test ports are on the west edge, and the waveform bus enters at the north end
of the west edge and leaves at the north end of the east edge. The capture
block should abut the west edge's north end and the packer the east edge.

The block uses met1 to met5. The chip grid should join the met4 and met5
straps at their ends on the die edge, where the block's supply pins are. The
block's static drop share is 1.5% at the top level and 1.5% inside each
partition.

3. Clocks and resets
====================

``clk`` must be driven by a buffer no weaker than ``clkbuf_8`` at the south
edge's middle. The block's own tree balances its registers, its partitions and
its SRAMs. The chip's tree should treat the ``clk`` pin as a sink with the
insertion delay that the timing view gives. ``pclk`` is asynchronous to
``clk`` and clocks only the APB slave at the west end.

``rst_n`` and ``presetn`` are asserted asynchronously and must be held low for
at least 40 ns with both clocks running. ``test_mode`` takes both resets past
their synchronizers.

4. Test
=======

The ``clk`` domain has eight scan chains, ``scan_in[7:0]`` to
``scan_out[7:0]``, each through a top segment and then partitions 0 to 3.
The ``pclk`` domain has one chain, ``scan_in[8]`` to ``scan_out[8]``. In shift
mode both clocks run at 40 ns with ``scan_en`` and ``test_mode`` high, and the
scan ports carry 40% of that period outside the block. The chains' lengths are
in the scan report that ``make scan-sim LEVEL=top`` writes.

5. Software
===========

After ``rst_n`` the block initializes its SRAMs for 512 cycles. Software
should poll ``STATUS.INIT_DONE`` before it writes ``CTRL.ENABLE``, program
the breakpoint table, the gate width and the filter shift first, and change
the gate width only with ENABLE clear, discarding each row's first result
after the change. The register map and the
outcome of every request that can meet another are in the interface document.
