.. ---------------------------------------------------------------------------
.. interface.rst : SEXTANS-DPU ports, registers and ordering rules
.. ---------------------------------------------------------------------------

=====================================
SEXTANS-DPU interface
=====================================

1. Top ports
============

The top ``dpu_top`` has the ports below. Budgets count from the mean clock
arrival at the registers. Inputs are driven by ``sky130_fd_sc_hd__buf_2``
(clocks by ``clkbuf_8``) and outputs carry 20 fF.

=====================  ====  =====  =====  =======  =========================
port                   dir   width  edge   clock    budget
=====================  ====  =====  =====  =======  =========================
clk                    in    1      south                    
rst_n                  in    1      south           asynchronous assert
pclk                   in    1      west                     
presetn                in    1      west            asynchronous assert
fe0_data to fe3_data   in    128    south  clk      input 3.5 ns
fe0_shot to fe3_shot   in    1      south  clk      input 3.5 ns
fe0_row to fe3_row     in    1      south  clk      input 3.5 ns
fe0_row_addr to        in    6      south  clk      input 3.5 ns
fe3_row_addr
depth_data             out   48     east   clk      output 4.2 ns
depth_valid            out   1      east   clk      output 4.2 ns
depth_ready            in    1      east   clk      input 4.2 ns
paddr                  in    12     west   pclk     input 10 ns
psel, penable, pwrite  in    1      west   pclk     input 10 ns
pwdata                 in    32     west   pclk     input 10 ns
prdata                 out   32     west   pclk     output 10 ns
pready, pslverr        out   1      west   pclk     output 10 ns
wf_in_data             in    144    west   clk      input 3.4 ns
wf_out_data            out   144    east   clk      output 4.2 ns
scan_en, test_mode     in    1      west            static in ``func``
scan_in                in    9      west   both     40% of 40 ns in ``shift``
scan_out               out   9      west   both     40% of 40 ns in ``shift``
=====================  ====  =====  =====  =======  =========================

Front-end bus ``k`` (``fek_*``) feeds partition ``k`` only. ``scan_in[7:0]``
and ``scan_out[7:0]`` belong to the ``clk`` domain and ``scan_in[8]`` and
``scan_out[8]`` to the ``pclk`` domain.

2. Partition ports
==================

The partition ``dpu_part`` has the ports below. Every input goes straight into
a register and every output comes straight from one. The budgets hold in all
four placed instances.

=====================  ====  =====  =====  =========================
port                   dir   width  edge   budget
=====================  ====  =====  =====  =========================
clk                    in    1      north  
rst_n                  in    1      north  recovery and removal
fe_data                in    128    south  input 4.5 ns
fe_shot, fe_row        in    1      south  input 4.5 ns
fe_row_addr            in    6      south  input 4.5 ns
cfg_valid              in    1      north  input 5.0 ns
cfg_addr               in    4      north  input 5.0 ns
cfg_data               in    32     north  input 5.0 ns
ctx_load_valid         in    1      north  input 5.0 ns
ctx_load_data          in    64     north  input 5.0 ns
ctx_row_start          out   1      north  output 5.0 ns
ctx_row_addr           out   6      north  output 5.0 ns
ctx_store_valid        out   1      north  output 5.0 ns
ctx_store_data         out   64     north  output 5.0 ns
ctx_store_peak         out   4      north  output 5.0 ns
status_row_ignored     out   1      north  output 5.0 ns
status_shot_error      out   1      north  output 5.0 ns
scan_en, test_mode     in    1      west   static in ``func``
scan_in                in    8      west   40% of 40 ns in ``shift``
scan_out               out   8      east   40% of 40 ns in ``shift``
=====================  ====  =====  =====  =========================

The record layouts on ``ctx_store_data`` and ``ctx_load_data`` and their
schedule are given in the functional specification, sections 4 and 5.3.

3. Requests that meet
=====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

===================================  ==========================================
case                                 outcome
===================================  ==========================================
row marker and APB context access    order free; an access that goes second
reach a lane within two cycles       waits until the swap ends (edge 19)
APB context access during a swap     waits until the swap ends, then is done
APB context access to the row that   PSLVERR, no effect, after any swap in
the lane holds                       progress has ended
APB context access before INIT_DONE  PSLVERR, no effect
row marker before INIT_DONE or with  ignored, ``ROW_IGNORED_COUNT`` counts it
ENABLE clear
row marker within 16 cycles of the   ignored, ``ROW_IGNORED_COUNT`` counts it
previous accepted row marker
row marker for the loaded row        no SRAM read; the processed outgoing
                                     records are returned and written back
row marker without a shot marker     ignored, ``SHOT_ERROR_COUNT`` counts it,
                                     ``ROW_IGNORED_COUNT`` does not
depth record with ``depth_ready``    held in the FIFO; up to 32 records wait
low                                  there and 8 due records in each lane's
                                     queue
due record with a full lane queue    dropped, ``DEPTH_DROP_COUNT`` counts it
records of different lanes           order between lanes is free; one lane's
                                     records keep their order
error event and a clearing write     the event is lost
within two cycles
configuration write during a shot    applies from the next used sample, at
                                     most 4 cycles after the acknowledge;
                                     order and window from the next shot
``rst_n`` during an APB access       PSLVERR; a context write that has reached
                                     the SRAM is later overwritten by the
                                     initializer
``presetn`` during an APB access     transfer ends; a request already seen by
                                     the ``clk`` side is done, never
                                     acknowledged
===================================  ==========================================
