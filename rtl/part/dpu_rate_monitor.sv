// ---------------------------------------------------------------------------
// dpu_rate_monitor.sv : ambient window count and filtered rate
// ---------------------------------------------------------------------------

module dpu_rate_monitor (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0][3:0] count,
  input  logic [3:0]      gate_bin,
  input  logic [3:0]      bin,
  input  logic            sample_used,
  input  logic            window_restart,
  input  logic            rate_update,
  input  logic [2:0]      filter_shift,

  input  logic            load_enable,
  input  logic [17:0]     load_rate,

  output logic [17:0]     rate
);

  // ---------------------------------------------------------------------------
  // Window bins
  // ---------------------------------------------------------------------------
  // Eleven bins of 1 to 14 clear of the gate's bins G - 1 to G + 1, with the
  // three bins held at 0 to 2 and 13 to 15 at the ends.
  logic [15:0] window_mask;

  always_comb begin
    case (gate_bin)
      4'd0,
      4'd1:    window_mask = 16'b0011_1111_1111_1000;
      4'd14,
      4'd15:   window_mask = 16'b0000_1111_1111_1110;
      default: window_mask = 16'b0111_1111_1111_1110 & ~(16'b111 << (gate_bin - 4'd1));
    endcase
  end

  // ---------------------------------------------------------------------------
  // Stage 1: raw counts in the window
  // ---------------------------------------------------------------------------
  logic            in_window;
  logic [5:0]      sample_total;
  logic [5:0]      window_step;
  logic [5:0]      window_step_q;

  assign in_window = sample_used && window_mask[bin];

  assign sample_total = (6'(count[0]) + 6'(count[1]))
                      + (6'(count[2]) + 6'(count[3]));

  assign window_step = in_window ? sample_total : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_step_q <= '0;
    end else begin
      window_step_q <= window_step;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: window count
  // ---------------------------------------------------------------------------
  logic [11:0] window_q;
  logic [12:0] window_sum;

  assign window_sum = 13'(window_q) + 13'(window_step_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= '0;
    end else if (window_restart) begin
      window_q <= 12'(window_step_q);
    end else begin
      window_q <= window_sum[12] ? 12'd4095 : window_sum[11:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Rate filter
  // ---------------------------------------------------------------------------
  // The shifted difference is registered a cycle before the update, so that
  // the update itself is a single add.
  logic [17:0]        rate_q;
  logic signed [18:0] difference;
  logic signed [18:0] step;
  logic signed [18:0] step_q;

  assign difference = signed'({1'b0, window_q, 6'd0}) - signed'({1'b0, rate_q});

  always_comb begin
    case (filter_shift)
      3'd0:    step = difference;
      3'd1:    step = difference >>> 1;
      3'd2:    step = difference >>> 2;
      3'd3:    step = difference >>> 3;
      3'd4:    step = difference >>> 4;
      3'd5:    step = difference >>> 5;
      default: step = difference >>> 6;
    endcase
  end

  always_ff @(posedge clk) begin
    step_q <= step;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_q <= '0;
    end else if (load_enable) begin
      rate_q <= load_rate;
    end else if (rate_update) begin
      rate_q <= 18'(signed'({1'b0, rate_q}) + step_q);
    end
  end

  assign rate = rate_q;

endmodule
