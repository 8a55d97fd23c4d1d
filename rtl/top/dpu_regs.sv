// ---------------------------------------------------------------------------
// dpu_regs.sv : register file, configuration bus and context access
// ---------------------------------------------------------------------------

module dpu_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        prst_n_view,

  // Handshake from the pclk domain
  input  logic        hs_req,
  input  logic        hs_write,
  input  logic [11:2] hs_addr,
  input  logic [31:0] hs_wdata,
  output logic        hs_ack,
  output logic        hs_err,
  output logic [31:0] hs_rdata,

  // Configuration
  output logic        cfg_valid,
  output logic [3:0]  cfg_addr,
  output logic [31:0] cfg_data,
  output logic [6:0]  gate_width,
  output logic [2:0]  visits_per_result,

  // Context access
  output logic        ctx_req,
  output logic        ctx_write,
  output logic [1:0]  ctx_partition,
  output logic        ctx_bank,
  output logic [5:0]  ctx_row,
  output logic [2:0]  ctx_macropixel,
  output logic [31:0] ctx_wdata,
  input  logic        ctx_ack,
  input  logic        ctx_err,
  input  logic [31:0] ctx_rdata,

  // Status and events
  input  logic        init_done,
  input  logic [3:0]  row_loaded,
  input  logic [3:0]  row_ignored,
  input  logic [3:0]  shot_error,
  input  logic [3:0]  depth_drop
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  // Word indices, byte offset / 4
  localparam logic [9:0] ID_INDEX                = 10'h000;
  localparam logic [9:0] CTRL_INDEX              = 10'h001;
  localparam logic [9:0] STATUS_INDEX            = 10'h002;
  localparam logic [9:0] GATE_WIDTH_INDEX        = 10'h003;
  localparam logic [9:0] FILTER_SHIFT_INDEX      = 10'h004;
  localparam logic [9:0] VISITS_INDEX            = 10'h005;
  localparam logic [9:0] ROW_IGNORED_INDEX       = 10'h006;
  localparam logic [9:0] SHOT_ERROR_INDEX        = 10'h007;
  localparam logic [9:0] DEPTH_DROP_INDEX        = 10'h008;
  localparam logic [9:0] CTX_ADDR_INDEX          = 10'h009;
  localparam logic [9:0] CTX_DATA_INDEX          = 10'h00A;
  localparam logic [6:0] BREAKPOINT_GROUP        = 7'h02;

  localparam logic [31:0] ID_VALUE               = 32'h5344_5055;

  // Configuration bus addresses
  localparam logic [3:0] CFG_GATE_WIDTH          = 4'd8;
  localparam logic [3:0] CFG_FILTER_SHIFT        = 4'd9;
  localparam logic [3:0] CFG_ENABLE              = 4'd10;

  // Reset values
  localparam logic [6:0]  GATE_WIDTH_RESET       = 7'd95;
  localparam logic [6:0]  GATE_WIDTH_LEAST       = 7'd63;
  localparam logic [2:0]  FILTER_SHIFT_RESET     = 3'd3;
  localparam logic [11:0] THRESHOLD_RESET        = 12'd4095;
  localparam logic [3:0]  ORDER_RESET            = 4'd2;
  localparam logic [1:0]  WINDOW_RESET           = 2'd1;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    CONTEXT,
    ACKNOWLEDGE
  } state_t;

  state_t      state_q;
  logic        req_sync;
  logic        apb_ready_q;
  logic        req_low_q;
  state_t      state_next;
  logic        start;
  logic        dropped;

  logic        req_write_q;
  logic [9:0]  req_index_q;
  logic [31:0] req_wdata_q;

  logic        ack_q;
  logic        err_q;
  logic [31:0] rdata_q;

  logic        enable_q;
  logic [6:0]  gate_width_q;
  logic [2:0]  filter_shift_q;
  logic [2:0]  visits_q;
  logic [11:0] ctx_addr_q;
  logic [11:0] threshold_q [8];
  logic [3:0]  order_q     [8];
  logic [1:0]  window_q    [8];

  logic        init_done_q;
  logic [3:0]  row_ignored_q;
  logic [3:0]  shot_error_q;
  logic [3:0]  depth_drop_q;
  logic [2:0]  row_ignored_events_q;
  logic [2:0]  shot_error_events_q;
  logic [2:0]  depth_drop_events_q;
  logic [15:0] row_ignored_count_q;
  logic [15:0] shot_error_count_q;
  logic [15:0] depth_drop_count_q;

  logic        cfg_valid_q;
  logic [3:0]  cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic        ctx_req_q;

  logic        is_breakpoint;
  logic [2:0]  breakpoint;
  logic        address_valid;
  logic        is_context;
  logic        enable_refused;
  logic [6:0]  gate_width_stored;
  logic [2:0]  filter_shift_stored;
  logic [31:0] read_value;
  logic [31:0] write_value;
  logic        write_strobe;
  logic        write_ctrl;
  logic        write_gate_width;
  logic        write_filter_shift;
  logic        write_visits;
  logic        write_ctx_addr;
  logic        write_breakpoint;
  logic        clear_row_ignored;
  logic        clear_shot_error;
  logic        clear_depth_drop;
  logic        cfg_write;
  logic [3:0]  cfg_write_addr;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  dpu_sync u_req_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (hs_req),
    .sync_out (req_sync)
  );

  // No access starts while the pclk domain is in reset. The reset view falls
  // asynchronously to clk, so one register retimes it before the state
  // machine and the request capture use it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_ready_q <= 1'b0;
    end else begin
      apb_ready_q <= prst_n_view;
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  // An access whose request is seen low before it finishes belongs to a pclk
  // side that has been reset. It is done in full, but its acknowledge is
  // withheld, because it would otherwise answer the next request. A request
  // that is high again by then is a new one and is taken from IDLE.
  assign start   = state_q == IDLE && req_sync && apb_ready_q;
  assign dropped = req_low_q || !req_sync;

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (start) begin
          state_next = EXECUTE;
        end
      end
      EXECUTE: begin
        if (is_context) begin
          state_next = CONTEXT;
        end else begin
          state_next = dropped ? IDLE : ACKNOWLEDGE;
        end
      end
      CONTEXT: begin
        if (ctx_ack) begin
          state_next = dropped ? IDLE : ACKNOWLEDGE;
        end
      end
      ACKNOWLEDGE: begin
        if (!req_sync) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      ack_q   <= 1'b0;
    end else begin
      state_q <= state_next;
      ack_q   <= state_next == ACKNOWLEDGE;
    end
  end

  // Request seen low since the access started
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_low_q <= 1'b0;
    end else if (start) begin
      req_low_q <= 1'b0;
    end else if (!req_sync) begin
      req_low_q <= 1'b1;
    end
  end

  // Request capture; the pclk side holds these while the request is high
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_write_q <= 1'b0;
      req_index_q <= '0;
    end else if (start) begin
      req_write_q <= hs_write;
      req_index_q <= hs_addr;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      req_wdata_q <= hs_wdata;
    end
  end

  // Response, held while the acknowledge is high. It has no reset: an
  // acknowledge that reached the pclk side just before rst_n must still find
  // its data there.
  always_ff @(posedge clk) begin
    if (state_q == EXECUTE && !is_context) begin
      err_q   <= !address_valid || enable_refused;
      rdata_q <= req_write_q ? '0 : read_value;
    end else if (state_q == CONTEXT && ctx_ack) begin
      err_q   <= ctx_err;
      rdata_q <= (req_write_q || ctx_err) ? '0 : ctx_rdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  assign is_breakpoint  = req_index_q[9:3] == BREAKPOINT_GROUP;
  assign breakpoint     = req_index_q[2:0];
  assign is_context     = req_index_q == CTX_DATA_INDEX;
  assign enable_refused = req_write_q && req_index_q == CTRL_INDEX && req_wdata_q[0] && !init_done_q;

  // A shift of 7 is stored as 6, a gate narrower than a coarse bin as one bin
  assign filter_shift_stored = (req_wdata_q[2:0] == 3'd7) ? 3'd6 : req_wdata_q[2:0];
  assign gate_width_stored   = (req_wdata_q[6:0] < GATE_WIDTH_LEAST) ? GATE_WIDTH_LEAST : req_wdata_q[6:0];

  always_comb begin
    address_valid = 1'b1;
    read_value    = '0;
    write_value   = '0;
    case (req_index_q)
      ID_INDEX: begin
        read_value = ID_VALUE;
      end
      CTRL_INDEX: begin
        read_value  = {31'b0, enable_q};
        write_value = {31'b0, req_wdata_q[0]};
      end
      STATUS_INDEX: begin
        read_value = {24'b0, row_loaded, 3'b0, init_done_q};
      end
      GATE_WIDTH_INDEX: begin
        read_value  = {25'b0, gate_width_q};
        write_value = {25'b0, gate_width_stored};
      end
      FILTER_SHIFT_INDEX: begin
        read_value  = {29'b0, filter_shift_q};
        write_value = {29'b0, filter_shift_stored};
      end
      VISITS_INDEX: begin
        read_value = {29'b0, visits_q};
      end
      ROW_IGNORED_INDEX: begin
        read_value = {16'b0, row_ignored_count_q};
      end
      SHOT_ERROR_INDEX: begin
        read_value = {16'b0, shot_error_count_q};
      end
      DEPTH_DROP_INDEX: begin
        read_value = {16'b0, depth_drop_count_q};
      end
      CTX_ADDR_INDEX: begin
        read_value = {20'b0, ctx_addr_q};
      end
      CTX_DATA_INDEX: begin
      end
      default: begin
        if (is_breakpoint) begin
          read_value  = {10'b0, window_q[breakpoint], order_q[breakpoint], 4'b0, threshold_q[breakpoint]};
          write_value = {10'b0, req_wdata_q[21:16], 4'b0, req_wdata_q[11:0]};
        end else begin
          address_valid = 1'b0;
        end
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Write enables
  // ---------------------------------------------------------------------------
  assign write_strobe       = state_q == EXECUTE && req_write_q;
  assign write_ctrl         = write_strobe && req_index_q == CTRL_INDEX && !enable_refused;
  assign write_gate_width   = write_strobe && req_index_q == GATE_WIDTH_INDEX;
  assign write_filter_shift = write_strobe && req_index_q == FILTER_SHIFT_INDEX;
  assign write_visits       = write_strobe && req_index_q == VISITS_INDEX;
  assign write_ctx_addr     = write_strobe && req_index_q == CTX_ADDR_INDEX;
  assign write_breakpoint   = write_strobe && is_breakpoint;
  assign clear_row_ignored  = write_strobe && req_index_q == ROW_IGNORED_INDEX;
  assign clear_shot_error   = write_strobe && req_index_q == SHOT_ERROR_INDEX;
  assign clear_depth_drop   = write_strobe && req_index_q == DEPTH_DROP_INDEX;

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q       <= 1'b0;
      gate_width_q   <= GATE_WIDTH_RESET;
      filter_shift_q <= FILTER_SHIFT_RESET;
      visits_q       <= '0;
      ctx_addr_q     <= '0;
    end else begin
      if (write_ctrl) begin
        enable_q <= req_wdata_q[0];
      end
      if (write_gate_width) begin
        gate_width_q <= gate_width_stored;
      end
      if (write_filter_shift) begin
        filter_shift_q <= filter_shift_stored;
      end
      if (write_visits) begin
        visits_q <= req_wdata_q[2:0];
      end
      if (write_ctx_addr) begin
        ctx_addr_q <= req_wdata_q[11:0];
      end
    end
  end

  // Breakpoint table; entry 0 resets with a threshold of 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 8; i++) begin
        threshold_q[i] <= (i == 0) ? 12'd0 : THRESHOLD_RESET;
        order_q[i]     <= ORDER_RESET;
        window_q[i]    <= WINDOW_RESET;
      end
    end else if (write_breakpoint) begin
      threshold_q[breakpoint] <= req_wdata_q[11:0];
      order_q[breakpoint]     <= req_wdata_q[19:16];
      window_q[breakpoint]    <= req_wdata_q[21:20];
    end
  end

  // ---------------------------------------------------------------------------
  // Configuration bus
  // ---------------------------------------------------------------------------
  // One write for each accepted write of a partition's register, issued with
  // the acknowledge
  assign cfg_write = write_ctrl || write_gate_width || write_filter_shift || write_breakpoint;

  always_comb begin
    cfg_write_addr = {1'b0, breakpoint};
    case (req_index_q)
      CTRL_INDEX: begin
        cfg_write_addr = CFG_ENABLE;
      end
      GATE_WIDTH_INDEX: begin
        cfg_write_addr = CFG_GATE_WIDTH;
      end
      FILTER_SHIFT_INDEX: begin
        cfg_write_addr = CFG_FILTER_SHIFT;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_valid_q <= 1'b0;
      cfg_addr_q  <= '0;
      cfg_data_q  <= '0;
    end else begin
      cfg_valid_q <= cfg_write;
      if (cfg_write) begin
        cfg_addr_q <= cfg_write_addr;
        cfg_data_q <= write_value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Context access
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_req_q <= 1'b0;
    end else if (state_q == EXECUTE && is_context) begin
      ctx_req_q <= 1'b1;
    end else if (ctx_ack) begin
      ctx_req_q <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Status and event inputs
  // ---------------------------------------------------------------------------
  // Registered first, because they arrive late from across the block and
  // INIT_DONE would otherwise reach every register enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done_q   <= 1'b0;
      row_ignored_q <= '0;
      shot_error_q  <= '0;
      depth_drop_q  <= '0;
    end else begin
      init_done_q   <= init_done;
      row_ignored_q <= row_ignored;
      shot_error_q  <= shot_error;
      depth_drop_q  <= depth_drop;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------
  // The events of a cycle are summed in a stage of their own, which keeps the
  // saturating add within the clock period.
  function automatic logic [2:0] count_events(logic [3:0] events);
    return 3'(events[0]) + 3'(events[1]) + 3'(events[2]) + 3'(events[3]);
  endfunction

  function automatic logic [15:0] add_saturating(logic [15:0] count, logic [2:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(increment);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_ignored_events_q <= '0;
      shot_error_events_q  <= '0;
      depth_drop_events_q  <= '0;
    end else begin
      row_ignored_events_q <= count_events(row_ignored_q);
      shot_error_events_q  <= count_events(shot_error_q);
      depth_drop_events_q  <= count_events(depth_drop_q);
    end
  end

  // A clearing write wins over an event in the same cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_ignored_count_q <= '0;
      shot_error_count_q  <= '0;
      depth_drop_count_q  <= '0;
    end else begin
      if (clear_row_ignored) begin
        row_ignored_count_q <= '0;
      end else begin
        row_ignored_count_q <= add_saturating(row_ignored_count_q, row_ignored_events_q);
      end

      if (clear_shot_error) begin
        shot_error_count_q <= '0;
      end else begin
        shot_error_count_q <= add_saturating(shot_error_count_q, shot_error_events_q);
      end

      if (clear_depth_drop) begin
        depth_drop_count_q <= '0;
      end else begin
        depth_drop_count_q <= add_saturating(depth_drop_count_q, depth_drop_events_q);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign hs_ack            = ack_q;
  assign hs_err            = err_q;
  assign hs_rdata          = rdata_q;

  assign cfg_valid         = cfg_valid_q;
  assign cfg_addr          = cfg_addr_q;
  assign cfg_data          = cfg_data_q;
  assign gate_width        = gate_width_q;
  assign visits_per_result = visits_q;

  assign ctx_req           = ctx_req_q;
  assign ctx_write         = req_write_q;
  assign ctx_partition     = ctx_addr_q[11:10];
  assign ctx_bank          = ctx_addr_q[9];
  assign ctx_row           = ctx_addr_q[8:3];
  assign ctx_macropixel    = ctx_addr_q[2:0];
  assign ctx_wdata         = req_wdata_q;

endmodule
