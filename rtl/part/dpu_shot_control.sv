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
  input  logic                loaded,
  input  logic                bin_clear_request,

  output logic [127:0]        sample,
  output logic                shot_start,
  output logic                sample_used,
  output logic                row_accept,
  output logic [5:0]          row_addr,

  output logic [7:0]          cycle,
  output logic                first_shot,
  output logic                last_past_guard,

  output logic                window_restart,
  output logic                rate_update,
  output logic                lookup_start,

  output logic [3:0]          bin_index,
  output logic                bin_update,
  output logic                bin_clear,
  output logic                bin_restart,
  output logic [15:0]         bin_enable,

  output logic                status_row_ignored,
  output logic                status_shot_error
);

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  logic [127:0] sample_q;
  logic         shot_q;
  logic         row_q;
  logic [5:0]   row_addr_q;

  always_ff @(posedge clk) begin
    sample_q   <= fe_data;
    row_addr_q <= fe_row_addr;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_q <= 1'b0;
      row_q  <= 1'b0;
    end else begin
      shot_q <= fe_shot;
      row_q  <= fe_row;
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
  logic [3:0] last_bin_q;
  logic [7:0] cycle_now;
  logic       wrap;

  assign wrap       = synced_q && cycle_next_q == 8'd0;
  assign shot_start = shot_q || wrap;
  assign cycle_now  = shot_q ? 8'd0 : cycle_next_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced_q     <= 1'b0;
      cycle_next_q <= 8'd0;
      last_bin_q   <= 4'd0;
    end else begin
      synced_q     <= synced_q || shot_q;
      cycle_next_q <= cycle_now + 8'd1;
      last_bin_q   <= cycle_now[7:4];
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
  // reach the outgoing records and the next shot. The rate update is the
  // third stage of the chain and the lookup start the fourth.
  logic       first_shot_q;
  logic       first_shot_now;
  logic [3:0] lookup_q;

  assign first_shot_now = row_accept || (first_shot_q && !shot_start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_shot_q <= 1'b0;
      lookup_q     <= 4'd0;
    end else begin
      first_shot_q <= first_shot_now;
      lookup_q[0]  <= cycle_now == 8'd243;
      lookup_q[1]  <= lookup_q[0] && !shot_start;
      lookup_q[2]  <= lookup_q[1] && !shot_start;
      lookup_q[3]  <= lookup_q[2] && !shot_start;
    end
  end

  assign rate_update  = lookup_q[2];
  assign lookup_start = lookup_q[3];

  // ---------------------------------------------------------------------------
  // Count window restart
  // ---------------------------------------------------------------------------
  // A shot's window starts with its first sample, one stage into the monitor.
  logic window_restart_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_restart_q <= 1'b0;
    end else begin
      window_restart_q <= shot_start;
    end
  end

  assign window_restart = window_restart_q;

  // ---------------------------------------------------------------------------
  // Gate position of the sample
  // ---------------------------------------------------------------------------
  logic last_past_guard_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_past_guard_q <= 1'b0;
    end else begin
      last_past_guard_q <= cycle_now[7:4] != 4'd0;
    end
  end

  assign cycle              = cycle_now;
  assign first_shot         = first_shot_now;
  assign last_past_guard = last_past_guard_q;

  // ---------------------------------------------------------------------------
  // Tracker restart
  // ---------------------------------------------------------------------------
  // The first shot start after an accepted row marker restarts the bins. One
  // that falls within the 16 cycles of the marker is dropped, because the
  // context load clears the bins and the peak after it anyway, and a restart
  // there would change the peak before the outgoing records are read.
  logic restart;

  assign restart = first_shot_q && shot_start && !row_accept && guard_done;

  // ---------------------------------------------------------------------------
  // Tracker bin enables
  // ---------------------------------------------------------------------------
  // The tracker takes a sample two cycles after it, once its flags are known,
  // so its bin and use are delayed twice. A restart clears the bins in the
  // cycle that would add the first shot's last sample, which the restart
  // discards anyway, so that the next shot's first sample adds to zero.
  logic used_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used_last_q <= 1'b0;
    end else begin
      used_last_q <= sample_used;
    end
  end

  logic [3:0]  bin_index_q;
  logic        bin_update_q;
  logic        bin_restart_q;
  logic        bin_clear_q;
  logic [15:0] bin_enable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_index_q   <= 4'd0;
      bin_update_q  <= 1'b0;
      bin_restart_q <= 1'b0;
      bin_clear_q   <= 1'b0;
      bin_enable_q  <= 16'd0;
    end else begin
      bin_index_q   <= last_bin_q;
      bin_update_q  <= used_last_q;
      bin_restart_q <= restart;
      bin_clear_q   <= bin_clear_request || restart;
      if (bin_clear_request || restart) begin
        bin_enable_q <= 16'hffff;
      end else begin
        bin_enable_q <= used_last_q ? 16'd1 << last_bin_q : 16'd0;
      end
    end
  end

  assign bin_index   = bin_index_q;
  assign bin_update  = bin_update_q;
  assign bin_restart = bin_restart_q;
  assign bin_clear   = bin_clear_q;
  assign bin_enable  = bin_enable_q;

endmodule
