// ---------------------------------------------------------------------------
// dpu_shot_control.sv : sample input, shot counter and row markers
// ---------------------------------------------------------------------------

module dpu_shot_control (
  input  logic                clk,
  input  logic                rst_n,

  input  logic [127:0]        fe_data,
  input  logic                fe_shot,
  input  logic                fe_row,
  input  logic [5:0]          fe_row_addr,

  input  logic                run_enable,
  input  logic [5:0]          gate_width,
  input  logic                loaded,
  input  logic                bin_clear_request,

  output logic [127:0]        sample,
  output logic                shot_start,
  output logic                sample_used,
  output logic                row_accept,
  output logic [5:0]          row_addr,

  output logic [3:0][5:0]     offset,
  output logic [3:0][4:0]     offset_bin,
  output logic [3:0]          offset_in_width,

  output logic                window_restart,
  output logic                rate_update,
  output logic                lookup_start,

  output logic [3:0]          bin_index,
  output logic                bin_update,
  output logic                bin_clear,
  output logic [15:0]         bin_enable,

  output logic                status_row_ignored,
  output logic                status_shot_error
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic [127:0] sample_q;
  logic         shot_q;
  logic         offset_select_q;
  logic         row_q;
  logic [5:0]   row_addr_q;

  always_ff @(posedge clk) begin
    sample_q   <= fe_data;
    row_addr_q <= fe_row_addr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_q          <= 1'b0;
      offset_select_q <= 1'b0;
      row_q           <= 1'b0;
    end else begin
      shot_q          <= fe_shot;
      offset_select_q <= fe_shot;
      row_q           <= fe_row;
    end
  end

  assign sample   = sample_q;
  assign row_addr = row_addr_q;

  // ---------------------------------------------------------------------------
  // Shot cycle counter
  // ---------------------------------------------------------------------------
  // The counter runs ahead by one sample, so that a wrap to 0 is known before
  // the sample arrives. It raises no error until the first shot marker.
  logic       synced_q;
  logic [7:0] cycle_next_q;
  logic [7:0] cycle_last_q;
  logic [7:0] cycle_now;
  logic       wrap;

  assign wrap       = synced_q && cycle_next_q == 8'd0;
  assign shot_start = shot_q || wrap;
  assign cycle_now  = shot_q ? 8'd0 : cycle_next_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced_q     <= 1'b0;
      cycle_next_q <= 8'd0;
      cycle_last_q <= 8'd0;
    end else begin
      synced_q     <= synced_q || shot_q;
      cycle_next_q <= cycle_now + 8'd1;
      cycle_last_q <= cycle_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Marker checks
  // ---------------------------------------------------------------------------
  logic [3:0] since_row_q;
  logic       guard_done;
  logic       row_marker;
  logic       short_shot;
  logic       missing_marker;
  logic       orphan_row;

  assign guard_done     = since_row_q == 4'd15;
  assign row_marker     = row_q && shot_q;
  assign row_accept     = row_marker && run_enable && guard_done;
  assign short_shot     = shot_q && synced_q && cycle_next_q != 8'd0;
  assign missing_marker = wrap && !shot_q;
  assign orphan_row     = row_q && !shot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_row_q <= 4'd15;
    end else if (row_accept) begin
      since_row_q <= 4'd0;
    end else if (!guard_done) begin
      since_row_q <= since_row_q + 4'd1;
    end
  end

  logic status_row_ignored_q;
  logic status_shot_error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_row_ignored_q <= 1'b0;
      status_shot_error_q  <= 1'b0;
    end else begin
      status_row_ignored_q <= row_marker && !row_accept;
      status_shot_error_q  <= short_shot || missing_marker || orphan_row;
    end
  end

  assign status_row_ignored = status_row_ignored_q;
  assign status_shot_error  = status_shot_error_q;

  // ---------------------------------------------------------------------------
  // Used samples
  // ---------------------------------------------------------------------------
  // The marker cycle and the 15 cycles after an accepted row marker are never
  // used, whatever shot they fall in.
  assign sample_used = loaded && guard_done && !row_accept;

  // ---------------------------------------------------------------------------
  // Rate update and lookup triggers
  // ---------------------------------------------------------------------------
  // Both start from cycle 243 and are dropped by any shot start on the way,
  // so that they act only in a shot that is long enough for their results to
  // reach the outgoing records and the next shot.
  logic       first_shot_q;
  logic       first_shot_now;
  logic [2:0] update_q;
  logic [3:0] lookup_q;

  assign first_shot_now = row_accept || (first_shot_q && !shot_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_shot_q <= 1'b0;
      update_q     <= 3'd0;
      lookup_q     <= 4'd0;
    end else begin
      first_shot_q <= first_shot_now;
      update_q[0]  <= cycle_now == 8'd243 && !first_shot_now;
      update_q[1]  <= update_q[0] && !shot_start;
      update_q[2]  <= update_q[1] && !shot_start;
      lookup_q[0]  <= cycle_now == 8'd243;
      lookup_q[1]  <= lookup_q[0] && !shot_start;
      lookup_q[2]  <= lookup_q[1] && !shot_start;
      lookup_q[3]  <= lookup_q[2] && !shot_start;
    end
  end

  assign rate_update  = update_q[2];
  assign lookup_start = lookup_q[3];

  // ---------------------------------------------------------------------------
  // Count window restart
  // ---------------------------------------------------------------------------
  // A new window starts with the sample after cycle 243, whether that sample
  // is cycle 244 or the first of a shot that began early.
  logic window_restart_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_restart_q <= 1'b0;
    end else begin
      window_restart_q <= cycle_last_q == 8'd243;
    end
  end

  assign window_restart = window_restart_q;

  // ---------------------------------------------------------------------------
  // Gate offsets
  // ---------------------------------------------------------------------------
  // Sub-bin t lies at u = t - 32 + floor(Wg / 2). Its gate offset for gate bin
  // G is u - 64 G, so u[5:0] is the offset in every gate and u[10:6] names the
  // only gate bin that can hold it. The values for the next sample and for a
  // shot start are prepared a cycle ahead, and the marker picks one. A copy
  // of the marker register drives these 48 selects, since the products
  // behind them are the longest paths of the first stage.
  logic [6:0]  half_width;
  logic [10:0] start_base;

  assign half_width = (7'(gate_width) + 7'd1) >> 1;
  assign start_base = 11'(half_width) - 11'd32;

  logic [3:0][5:0] start_offset_q;
  logic [3:0][4:0] start_bin_q;
  logic [3:0]      start_in_width_q;
  logic [3:0][5:0] next_offset_q;
  logic [3:0][4:0] next_bin_q;
  logic [3:0]      next_in_width_q;

  for (genvar sub = 0; sub < 4; sub++) begin : g_offset
    logic [10:0] start_position;
    logic [10:0] next_position;

    assign start_position = start_base + 11'(sub);
    assign next_position  = {1'b0, cycle_now + 8'd1, 2'b00} + start_position;

    always_ff @(posedge clk) begin
      start_offset_q[sub]   <= start_position[5:0];
      start_bin_q[sub]      <= start_position[10:6];
      start_in_width_q[sub] <= start_position[5:0] <= gate_width;
      next_offset_q[sub]    <= next_position[5:0];
      next_bin_q[sub]       <= next_position[10:6];
      next_in_width_q[sub]  <= next_position[5:0] <= gate_width;
    end

    assign offset[sub]          = offset_select_q ? start_offset_q[sub]   : next_offset_q[sub];
    assign offset_bin[sub]      = offset_select_q ? start_bin_q[sub]      : next_bin_q[sub];
    assign offset_in_width[sub] = offset_select_q ? start_in_width_q[sub] : next_in_width_q[sub];
  end

  // ---------------------------------------------------------------------------
  // Tracker bin enables
  // ---------------------------------------------------------------------------
  logic [3:0]  bin_index_q;
  logic        bin_update_q;
  logic        bin_clear_q;
  logic [15:0] bin_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_index_q  <= 4'd0;
      bin_update_q <= 1'b0;
      bin_clear_q  <= 1'b0;
      bin_enable_q <= 16'd0;
    end else begin
      bin_index_q  <= cycle_now[7:4];
      bin_update_q <= sample_used;
      bin_clear_q  <= bin_clear_request;
      if (bin_clear_request) begin
        bin_enable_q <= 16'hffff;
      end else begin
        bin_enable_q <= sample_used ? 16'd1 << cycle_now[7:4] : 16'd0;
      end
    end
  end

  assign bin_index  = bin_index_q;
  assign bin_update = bin_update_q;
  assign bin_clear  = bin_clear_q;
  assign bin_enable = bin_enable_q;

endmodule
