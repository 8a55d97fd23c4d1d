// ---------------------------------------------------------------------------
// dpu_coincidence_filter.sv : coincidence flags of one macropixel
// ---------------------------------------------------------------------------

module dpu_coincidence_filter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [15:0]     raw_count,
  input  logic            shot_start,
  input  logic            sample_used,
  input  logic [3:0]      order,
  input  logic [1:0]      window,
  output logic [3:0][3:0] count,
  output logic [3:0]      flag,
  output logic [3:0][3:0] flagged_count
);

  // ---------------------------------------------------------------------------
  // Count clamp
  // ---------------------------------------------------------------------------
  for (genvar sub = 0; sub < 4; sub++) begin : g_clamp
    logic [3:0] raw;

    assign raw        = raw_count[4*sub +: 4];
    assign count[sub] = raw > 4'd9 ? 4'd9 : raw;
  end

  // ---------------------------------------------------------------------------
  // Sub-bin history
  // ---------------------------------------------------------------------------
  // Sub-bins 1 to 3 of the last sample, zero when that sample was not used
  logic [3:1][3:0] history_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_q <= '0;
    end else begin
      history_q <= sample_used ? count[3:1] : '0;
    end
  end

  // Sequence t-3 .. t+3 around sub-bin 0, with nothing before a shot start
  logic [6:0][3:0] sequence_count;

  assign sequence_count[2:0] = shot_start ? '0 : history_q;
  assign sequence_count[6:3] = count;

  // ---------------------------------------------------------------------------
  // Window sums and flags
  // ---------------------------------------------------------------------------
  logic [5:0][4:0] pair_sum;

  for (genvar index = 0; index < 6; index++) begin : g_pair
    assign pair_sum[index] = 5'(sequence_count[index]) + 5'(sequence_count[index + 1]);
  end

  // An order above 9 flags nothing, even where four counts reach it
  logic order_valid;

  assign order_valid = order <= 4'd9;

  logic [3:0][3:0] flagged_count_q;

  for (genvar sub = 0; sub < 4; sub++) begin : g_flag
    logic [3:0][5:0] window_sum;
    logic [3:0]      reached;

    assign window_sum[0] = 6'(count[sub]);
    assign window_sum[1] = 6'(pair_sum[sub + 2]);
    assign window_sum[2] = 6'(count[sub]) + 6'(pair_sum[sub + 1]);
    assign window_sum[3] = 6'(pair_sum[sub]) + 6'(pair_sum[sub + 2]);

    for (genvar width = 0; width < 4; width++) begin : g_width
      assign reached[width] = window_sum[width] >= 6'(order);
    end

    assign flag[sub] = order_valid && reached[window] && sample_used;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flagged_count_q[sub] <= 4'd0;
      end else begin
        flagged_count_q[sub] <= flag[sub] ? count[sub] : 4'd0;
      end
    end
  end

  assign flagged_count = flagged_count_q;

endmodule
