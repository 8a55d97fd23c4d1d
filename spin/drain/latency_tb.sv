// ---------------------------------------------------------------------------
// latency_tb.sv : DRAINED window and latency from the RTL
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module dpu_drain_latency_tb;

  localparam real CLK_PERIOD  = 9.259;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_NS    = 40.0;
  localparam int  APB_TIMEOUT = 200;
  localparam int  PARTITIONS  = 4;

  // Windows tried beside the RTL's own
  localparam int  WINDOW_LEAST = 3;
  localparam int  WINDOW_MOST  = 9;

  // Marker offsets from the edge that clears enable_q
  localparam int  OFFSET_FIRST = -1;
  localparam int  OFFSET_LAST  = 3;

  localparam logic [11:0] CTRL_ADDR   = 12'h004;
  localparam logic [11:0] STATUS_ADDR = 12'h008;
  localparam logic [11:0] VISITS_ADDR = 12'h014;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------
  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic [3:0]   fe_shot;
  logic [3:0]   fe_row;
  logic [5:0]   fe_row_addr;
  logic         depth_ready;
  logic [11:0]  paddr;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [47:0]  depth_data;
  logic         depth_valid;
  logic [143:0] wf_out_data;
  logic [8:0]   scan_out;

  dpu_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .fe0_data     (128'd0),
    .fe1_data     (128'd0),
    .fe2_data     (128'd0),
    .fe3_data     (128'd0),
    .fe0_shot     (fe_shot[0]),
    .fe1_shot     (fe_shot[1]),
    .fe2_shot     (fe_shot[2]),
    .fe3_shot     (fe_shot[3]),
    .fe0_row      (fe_row[0]),
    .fe1_row      (fe_row[1]),
    .fe2_row      (fe_row[2]),
    .fe3_row      (fe_row[3]),
    .fe0_row_addr (fe_row_addr),
    .fe1_row_addr (fe_row_addr),
    .fe2_row_addr (fe_row_addr),
    .fe3_row_addr (fe_row_addr),
    .depth_data   (depth_data),
    .depth_valid  (depth_valid),
    .depth_ready  (depth_ready),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .wf_in_data   (144'd0),
    .wf_out_data  (wf_out_data),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------
  initial begin
    clk = 1'b0;
    #1.3;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.7;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // -------------------------------------------------------------------------
  // Failures
  // -------------------------------------------------------------------------
  int errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("drain_latency: FAIL %0t: %s", $realtime, message);
    end
  endtask

  // -------------------------------------------------------------------------
  // Probes
  // -------------------------------------------------------------------------
  // Every value is read at the falling edge, so it is the value after the
  // rising edge numbered clk_edge.
  int clk_edge;

  always @(posedge clk) begin
    clk_edge <= clk_edge + 1;
  end

  logic [3:0] run_enable;
  logic [3:0] row_accept;
  logic [3:0] row_ignore;
  logic [3:0] accept_pending;
  logic [3:0] swap_active;
  logic [3:0] lane_busy;
  logic [3:0] lane_stage_idle;
  logic       fifo_busy;
  logic       fifo_stage_idle;
  logic       enable_now;
  logic       drained_now;
  logic       clk_reset_released;
  logic [2:0] window_now;
  int         rtl_window;

  assign rtl_window = int'(dut.u_regs.DRAIN_WINDOW);

  // Partition and lane probes, by instance
  `define DRAIN_PROBES(p, part, lane) \
    assign run_enable[p]      = part.u_config.run_enable_q; \
    assign row_accept[p]      = part.u_shot.row_accept; \
    assign row_ignore[p]      = part.u_shot.row_marker & ~part.u_shot.row_accept; \
    assign accept_pending[p]  = part.u_shot.row_accept | part.u_swap.accept_q | part.u_swap.row_start_q; \
    assign swap_active[p]     = lane.step_q != 5'd0; \
    assign lane_busy[p]       = (lane.step_q != 5'd0) | lane.ranger_busy | lane.link_out_valid; \
    assign lane_stage_idle[p] = lane.drain_idle_q;

  `DRAIN_PROBES(0, dut.u_part0, dut.u_rcu.u_lane0)
  `DRAIN_PROBES(1, dut.u_part1, dut.u_rcu.u_lane1)
  `DRAIN_PROBES(2, dut.u_part2, dut.u_rcu.u_lane2)
  `DRAIN_PROBES(3, dut.u_part3, dut.u_rcu.u_lane3)

  assign fifo_busy          = (dut.u_depth_fifo.count_q != 6'd0) | dut.u_depth_fifo.valid_q;
  assign fifo_stage_idle    = dut.u_depth_fifo.drain_idle_q;
  assign enable_now         = dut.u_regs.enable_q;
  assign drained_now        = dut.u_regs.drained_q;
  assign window_now         = dut.u_regs.drain_window_q;
  assign clk_reset_released = dut.clk_rst_n;

  // -------------------------------------------------------------------------
  // Status with other windows
  // -------------------------------------------------------------------------
  // The same window count and final AND as the register file, for every
  // window from WINDOW_LEAST to WINDOW_MOST. The RTL's own window must match
  // the status register in every cycle.
  int   shadow_count   [WINDOW_LEAST:WINDOW_MOST];
  logic shadow_drained [WINDOW_LEAST:WINDOW_MOST];
  int   shadow_false   [WINDOW_LEAST:WINDOW_MOST];

  always @(posedge clk or negedge clk_reset_released) begin
    for (int window = WINDOW_LEAST; window <= WINDOW_MOST; window++) begin
      if (!clk_reset_released) begin
        shadow_count[window]   <= 0;
        shadow_drained[window] <= 1'b0;
      end else begin
        if (enable_now) begin
          shadow_count[window] <= 0;
        end else if (shadow_count[window] != window) begin
          shadow_count[window] <= shadow_count[window] + 1;
        end
        shadow_drained[window] <= (shadow_count[window] == window) & (&lane_stage_idle) & fifo_stage_idle;
      end
    end
  end

  // A status of 1 is false while a marker is on its way to a lane or any
  // holder has a swap or a record.
  logic in_flight;

  assign in_flight = (|accept_pending) | (|lane_busy) | fifo_busy;

  always @(negedge clk) begin
    if (clk_reset_released === 1'b1) begin
      for (int window = WINDOW_LEAST; window <= WINDOW_MOST; window++) begin
        if (shadow_drained[window] === 1'b1 && in_flight) begin
          shadow_false[window]++;
        end
      end
      if (rtl_window >= WINDOW_LEAST && rtl_window <= WINDOW_MOST &&
          shadow_drained[rtl_window] !== drained_now) begin
        fail($sformatf("status model with window %0d gives %b, drained_q %b",
                       rtl_window, shadow_drained[rtl_window], drained_now));
      end
      if (drained_now === 1'b1 && in_flight) begin
        fail("drained_q is 1 while a marker, swap or record is in flight");
      end
    end
  end

  // -------------------------------------------------------------------------
  // Edge recorder
  // -------------------------------------------------------------------------
  // Edge numbers of the last rise or fall of each probe, and of the first
  // swap and stage change after clear_edges
  int  enable_fall_edge;
  int  enable_rise_edge;
  int  run_fall_edge    [PARTITIONS];
  int  accept_edge      [PARTITIONS];
  int  ignore_edge      [PARTITIONS];
  int  swap_rise_edge   [PARTITIONS];
  int  stage_fall_edge  [PARTITIONS];
  int  drained_rise_edge;
  int  drained_fall_edge;
  int  busy_end_edge;
  int  reset_release_edge;

  logic       enable_last;
  logic       drained_last;
  logic       in_flight_last;
  logic       reset_last;
  logic [3:0] run_last;
  logic [3:0] swap_last;
  logic [3:0] stage_last;

  always @(negedge clk) begin
    if (reset_last === 1'b0 && clk_reset_released === 1'b1)
      reset_release_edge = clk_edge;
    if (enable_last === 1'b1 && enable_now === 1'b0)
      enable_fall_edge = clk_edge;
    if (enable_last === 1'b0 && enable_now === 1'b1)
      enable_rise_edge = clk_edge;
    if (drained_last === 1'b0 && drained_now === 1'b1)
      drained_rise_edge = clk_edge;
    if (drained_last === 1'b1 && drained_now === 1'b0)
      drained_fall_edge = clk_edge;
    if (in_flight_last === 1'b1 && !in_flight)
      busy_end_edge = clk_edge;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (run_last[p] === 1'b1 && run_enable[p] === 1'b0)
        run_fall_edge[p] = clk_edge;
      if (row_accept[p] === 1'b1)
        accept_edge[p] = clk_edge;
      if (row_ignore[p] === 1'b1)
        ignore_edge[p] = clk_edge;
      if (swap_last[p] === 1'b0 && swap_active[p] === 1'b1 && swap_rise_edge[p] < 0)
        swap_rise_edge[p] = clk_edge;
      if (stage_last[p] === 1'b1 && lane_stage_idle[p] === 1'b0 && stage_fall_edge[p] < 0)
        stage_fall_edge[p] = clk_edge;
    end
    reset_last     = clk_reset_released;
    enable_last    = enable_now;
    drained_last   = drained_now;
    in_flight_last = in_flight;
    run_last       = run_enable;
    swap_last      = swap_active;
    stage_last     = lane_stage_idle;
  end

  // The recorder runs at the same falling edge, so results are read just
  // after it.
  task automatic settle(input int cycles);
    repeat (cycles) @(negedge clk);
    #1;
  endtask

  // Until nothing is in flight and DRAINED has had time to rise
  task automatic drain_out(input int most);
    int waited;
    waited = 0;
    do begin
      settle(1);
      waited++;
    end while ((in_flight || drained_now !== 1'b1) && waited < most);
    if (waited >= most)
      fail($sformatf("still in flight or not drained after %0d cycles", most));
    settle(4);
  endtask

  task automatic clear_edges();
    enable_fall_edge  = -1;
    enable_rise_edge  = -1;
    drained_rise_edge = -1;
    drained_fall_edge = -1;
    busy_end_edge     = -1;
    for (int p = 0; p < PARTITIONS; p++) begin
      run_fall_edge[p]   = -1;
      accept_edge[p]     = -1;
      ignore_edge[p]     = -1;
      swap_rise_edge[p]  = -1;
      stage_fall_edge[p] = -1;
    end
  endtask

  // -------------------------------------------------------------------------
  // APB master
  // -------------------------------------------------------------------------
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            output logic error, output logic [31:0] read_data);
    int waited;
    error     = 1'b1;
    read_data = '0;
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= addr;
    pwdata  <= data;
    @(posedge pclk);
    penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        error     = pslverr;
        read_data = prdata;
        psel    <= 1'b0;
        penable <= 1'b0;
        return;
      end
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("access to 0x%03h never ended", addr));
        psel    <= 1'b0;
        penable <= 1'b0;
        return;
      end
    end
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic        error;
    logic [31:0] read_data;
    apb_access(1'b1, addr, data, error, read_data);
    if (error !== 1'b0)
      fail($sformatf("write of 0x%08h to 0x%03h failed", data, addr));
    @(posedge pclk);
  endtask

  // -------------------------------------------------------------------------
  // Row markers
  // -------------------------------------------------------------------------
  // The marker is driven after edge number edge - 1, so the partitions'
  // input registers take it at edge number edge.
  logic [5:0] next_row;

  task automatic marker_at(input int edge_number);
    while (clk_edge < edge_number - 1)
      @(negedge clk);
    fe_row      <= 4'hF;
    fe_shot     <= 4'hF;
    fe_row_addr <= next_row;
    @(negedge clk);
    fe_row      <= 4'h0;
    fe_shot     <= 4'h0;
    next_row    = next_row + 6'd1;
  endtask

  // Clear ENABLE with a marker taken OFFSET edges after enable_q falls.
  // The register file starts the write when u_regs.start is seen, and
  // enable_q falls two edges later.
  task automatic clear_with_marker(input int offset);
    fork
      apb_write(CTRL_ADDR, 32'd0);
      begin
        int start_edge;
        @(negedge clk);
        while (dut.u_regs.start !== 1'b1)
          @(negedge clk);
        start_edge = clk_edge;
        marker_at(start_edge + 2 + offset);
      end
    join
  endtask

  // -------------------------------------------------------------------------
  // Sequence
  // -------------------------------------------------------------------------
  int first_accepted;
  int last_accepted;
  int run_latency_most;
  int swap_latency_most;
  int stage_latency_most;
  int window_least;
  int rtl_window_expected;
  int rise_latency;
  int fall_latency;
  int window_latency;
  int reset_latency;
  int reset_port_latency;
  real reset_port_time;

  initial begin
    logic        error;
    logic [31:0] read_data;
    int          offset;

    $timeformat(-9, 2, " ns", 0);
    errors      = 0;
    clk_edge    = 0;
    psel        = 1'b0;
    penable     = 1'b0;
    pwrite      = 1'b0;
    paddr       = '0;
    pwdata      = '0;
    fe_shot     = '0;
    fe_row      = '0;
    fe_row_addr = '0;
    depth_ready = 1'b1;
    next_row    = 6'd1;
    first_accepted    = 99;
    last_accepted     = -99;
    run_latency_most  = -1;
    swap_latency_most = -1;
    stage_latency_most = -1;
    for (int window = WINDOW_LEAST; window <= WINDOW_MOST; window++)
      shadow_false[window] = 0;
    clear_edges();

    // Reset both domains together
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_NS + 2.1);
    rst_n   = 1'b1;
    presetn = 1'b1;
    reset_port_time = $realtime;

    // DRAINED after the clk domain leaves reset, nothing in flight
    wait (drained_now === 1'b1);
    settle(1);
    reset_latency      = drained_rise_edge - reset_release_edge;
    reset_port_latency = drained_rise_edge;
    $display("drain_latency: after rst_n, clk_rst_n rises at edge %0d, drained_q at edge %0d (%0d edges later)",
             reset_release_edge, drained_rise_edge, reset_latency);

    // Rows are due at every swap
    wait (dut.u_regs.init_done_q === 1'b1);
    repeat (2) @(posedge pclk);
    apb_write(VISITS_ADDR, 32'd0);

    // Cleared enable with nothing in flight
    apb_write(CTRL_ADDR, 32'd1);
    repeat (4) @(posedge pclk);
    clear_edges();
    apb_write(CTRL_ADDR, 32'd0);
    settle(20);
    window_latency = drained_rise_edge - enable_fall_edge;
    $display("drain_latency: enable_q falls at edge %0d, drained_q rises at edge %0d (%0d edges later)",
             enable_fall_edge, drained_rise_edge, window_latency);

    // Enable set again
    clear_edges();
    apb_write(CTRL_ADDR, 32'd1);
    settle(8);
    fall_latency = drained_fall_edge - enable_rise_edge;
    $display("drain_latency: enable_q rises at edge %0d, drained_q falls at edge %0d (%0d edges later)",
             enable_rise_edge, drained_fall_edge, fall_latency);

    // A first row in every lane, so that later swaps write back and rank
    marker_at(clk_edge + 4);
    apb_write(CTRL_ADDR, 32'd0);
    drain_out(4000);

    // Marker sweep around the cleared enable
    for (offset = OFFSET_FIRST; offset <= OFFSET_LAST; offset++) begin
      apb_write(CTRL_ADDR, 32'd1);
      repeat (30) @(negedge clk);
      clear_edges();
      clear_with_marker(offset);
      drain_out(4000);

      for (int p = 0; p < PARTITIONS; p++) begin
        int run_latency;
        run_latency = run_fall_edge[p] - enable_fall_edge;
        if (run_latency > run_latency_most)
          run_latency_most = run_latency;
        if (accept_edge[p] >= 0) begin
          int marker_offset;
          marker_offset = accept_edge[p] - enable_fall_edge;
          if (marker_offset < first_accepted)
            first_accepted = marker_offset;
          if (marker_offset > last_accepted)
            last_accepted = marker_offset;
          if (swap_rise_edge[p] - enable_fall_edge > swap_latency_most)
            swap_latency_most = swap_rise_edge[p] - enable_fall_edge;
          if (stage_fall_edge[p] - enable_fall_edge > stage_latency_most)
            stage_latency_most = stage_fall_edge[p] - enable_fall_edge;
        end
        if (accept_edge[p] >= 0)
          $display("drain_latency: offset %2d partition %0d: run_enable_q falls at E%+0d, marker at E%+0d accepted, step_q at E%+0d, stage at E%+0d, DRAINED at E%+0d",
                   offset, p, run_latency, accept_edge[p] - enable_fall_edge,
                   swap_rise_edge[p] - enable_fall_edge, stage_fall_edge[p] - enable_fall_edge,
                   drained_rise_edge - enable_fall_edge);
        else
          $display("drain_latency: offset %2d partition %0d: run_enable_q falls at E%+0d, marker at E%+0d ignored, DRAINED at E%+0d",
                   offset, p, run_latency, ignore_edge[p] - enable_fall_edge,
                   drained_rise_edge - enable_fall_edge);
        if (accept_edge[p] < 0 && ignore_edge[p] < 0)
          fail($sformatf("offset %0d: partition %0d saw no marker", offset, p));
      end

      // Last holder empty to DRAINED
      rise_latency = drained_rise_edge - busy_end_edge;
      if (busy_end_edge >= 0)
        $display("drain_latency: offset %2d: last holder empty at E%+0d, DRAINED at E%+0d (%0d edges later)",
                 offset, busy_end_edge - enable_fall_edge, drained_rise_edge - enable_fall_edge, rise_latency);
      if (busy_end_edge >= 0 && busy_end_edge - enable_fall_edge > rtl_window && rise_latency != 2)
        fail($sformatf("offset %0d: DRAINED %0d edges after the last holder", offset, rise_latency));
    end

    // Record held at the output
    apb_write(CTRL_ADDR, 32'd1);
    repeat (30) @(negedge clk);
    marker_at(clk_edge + 4);
    apb_write(CTRL_ADDR, 32'd0);
    depth_ready <= 1'b0;
    settle(2000);
    if (drained_now !== 1'b0)
      fail("DRAINED is 1 while records wait for depth_ready");
    clear_edges();
    depth_ready <= 1'b1;
    drain_out(4000);
    rise_latency = drained_rise_edge - busy_end_edge;
    $display("drain_latency: records released: last holder empty at edge %0d, DRAINED at edge %0d (%0d edges later)",
             busy_end_edge, drained_rise_edge, rise_latency);

    // Window from the measured latencies
    // A DRAINED formed at edge E + window + 1 reads the stages of edge
    // E + window, which show a swap begun at edge E + window - 1 or before.
    window_least = stage_latency_most;
    $display("drain_latency: enable_q to run_enable_q %0d edges, markers accepted from E%+0d to E%+0d, last step_q at E%+0d, its stage at E%+0d",
             run_latency_most, first_accepted, last_accepted, swap_latency_most, stage_latency_most);
    for (int window = WINDOW_LEAST; window <= WINDOW_MOST; window++) begin
      $display("drain_latency: window %0d: DRAINED first possible at E+%0d, %0d cycles of false DRAINED in the sweep%s",
               window, window + 1, shadow_false[window], window == rtl_window ? " (RTL)" : "");
    end

    // The least window that is never false, and the design value one above it
    window_least = -1;
    for (int window = WINDOW_MOST; window >= WINDOW_LEAST; window--) begin
      if (shadow_false[window] == 0)
        window_least = window;
      else
        break;
    end
    rtl_window_expected = window_least + 1;
    $display("drain_latency: least window %0d, design value with one spare cycle %0d, RTL window %0d",
             window_least, rtl_window_expected, rtl_window);
    $display("drain_latency: Q %0d, L %0d (record), %0d (enable set), DRAINED %0d edges after enable_q falls, %0d after clk_rst_n rises",
             rtl_window, rise_latency, fall_latency, window_latency, reset_latency);

    if (window_least <= WINDOW_LEAST)
      fail("the sweep did not show a false DRAINED below the least window");
    if (rtl_window != rtl_window_expected)
      fail($sformatf("RTL window %0d, the latencies call for %0d", rtl_window, rtl_window_expected));
    if (rise_latency != 2 || fall_latency != 2)
      fail($sformatf("latency %0d rising, %0d falling, not 2", rise_latency, fall_latency));

    if (errors != 0) begin
      $display("drain_latency: %0d failures", errors);
      $error("DRAINED window or latency differs from the RTL's");
      $display("DRAIN_LATENCY FAIL");
    end else begin
      $display("DRAIN_LATENCY PASS");
    end
    $finish;
  end

endmodule
