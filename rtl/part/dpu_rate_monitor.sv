// ---------------------------------------------------------------------------
// dpu_rate_monitor.sv : ambient window count and filtered rate
// ---------------------------------------------------------------------------

module dpu_rate_monitor (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0][3:0] count,
  input  logic [3:0]      in_gate,
  input  logic            sample_used,
  input  logic            window_restart,
  input  logic            rate_update,
  input  logic [2:0]      filter_shift,

  input  logic            load_enable,
  input  logic [17:0]     load_rate,

  output logic [17:0]     rate
);

  // ---------------------------------------------------------------------------
  // Stage 1: raw counts outside the gate
  // ---------------------------------------------------------------------------
  logic [3:0][3:0] outside_count;
  logic [5:0]      outside;
  logic [5:0]      outside_q;

  for (genvar sub = 0; sub < 4; sub++) begin : g_outside
    assign outside_count[sub] = sample_used && !in_gate[sub] ? count[sub] : 4'd0;
  end

  assign outside = (6'(outside_count[0]) + 6'(outside_count[1]))
                 + (6'(outside_count[2]) + 6'(outside_count[3]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outside_q <= '0;
    end else begin
      outside_q <= outside;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: window count
  // ---------------------------------------------------------------------------
  logic [11:0] window_q;
  logic [12:0] window_sum;

  assign window_sum = 13'(window_q) + 13'(outside_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= '0;
    end else if (window_restart) begin
      window_q <= 12'(outside_q);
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
