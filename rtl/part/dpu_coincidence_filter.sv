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
  output logic [3:0][3:0] last_count,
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
  // The flags of the last sample are formed in this cycle. Its counts and
  // sub-bins 1 to 3 of the one before it are kept, each zero when its sample
  // was not used, and the older ones also zero when the last sample started
  // a shot.
  logic [3:0][3:0] last_q;
  logic [3:1][3:0] older_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_q  <= '0;
      older_q <= '0;
    end else begin
      last_q  <= sample_used ? count : '0;
      older_q <= shot_start ? '0 : last_q[3:1];
    end
  end

  assign last_count = last_q;

  // Sub-bins 0 to 2 of this sample look ahead, unless it starts a new shot
  logic [2:0][3:0] ahead;

  assign ahead = shot_start || !sample_used ? '0 : count[2:0];

  // Sequence t-3 .. t+6 around sub-bin 0 of the last sample
  logic [9:0][3:0] sequence_count;

  assign sequence_count[2:0] = older_q;
  assign sequence_count[6:3] = last_q;
  assign sequence_count[9:7] = ahead;

  // ---------------------------------------------------------------------------
  // Run sums
  // ---------------------------------------------------------------------------
  // Runs of each length start at the positions that a run holding one of the
  // last sample's sub-bins (positions 3 to 6) can start at.
  logic [8:0][4:0] pair_sum;
  logic [6:1][5:0] triple_sum;
  logic [6:0][5:0] quad_sum;

  for (genvar index = 0; index < 9; index++) begin : g_pair
    assign pair_sum[index] = 5'(sequence_count[index]) + 5'(sequence_count[index + 1]);
  end

  for (genvar index = 1; index < 7; index++) begin : g_triple
    assign triple_sum[index] = 6'(pair_sum[index]) + 6'(sequence_count[index + 2]);
  end

  for (genvar index = 0; index < 7; index++) begin : g_quad
    assign quad_sum[index] = 6'(pair_sum[index]) + 6'(pair_sum[index + 2]);
  end

  // ---------------------------------------------------------------------------
  // Coincident runs
  // ---------------------------------------------------------------------------
  // The sum of the run of the window's length is chosen at each start before
  // the compare, so that only seven compares are made. A start before
  // position 3 - (W - 1) is never taken, so its unused choices are zero.
  logic [6:0][5:0] run_sum;
  logic [6:0]      run_reached;

  for (genvar start = 0; start < 7; start++) begin : g_run
    if (start == 0) begin : g_quad_only
      assign run_sum[start] = window == 2'd3 ? quad_sum[start] : 6'd0;
    end else if (start == 1) begin : g_triple_up
      assign run_sum[start] = window == 2'd3 ? quad_sum[start]
                            : window == 2'd2 ? triple_sum[start]
                            : 6'd0;
    end else if (start == 2) begin : g_pair_up
      assign run_sum[start] = window == 2'd3 ? quad_sum[start]
                            : window == 2'd2 ? triple_sum[start]
                            : window == 2'd1 ? 6'(pair_sum[start])
                            : 6'd0;
    end else begin : g_any
      assign run_sum[start] = window == 2'd3 ? quad_sum[start]
                            : window == 2'd2 ? triple_sum[start]
                            : window == 2'd1 ? 6'(pair_sum[start])
                            : 6'(sequence_count[start]);
    end
  end

  // An order above 9 flags nothing, even where four counts reach it
  logic order_valid;

  assign order_valid = order <= 4'd9;

  for (genvar start = 0; start < 7; start++) begin : g_reached
    assign run_reached[start] = order_valid && run_sum[start] >= 6'(order);
  end

  // ---------------------------------------------------------------------------
  // Flags of the last sample
  // ---------------------------------------------------------------------------
  // Sub-bin s sits at position 3 + s and is flagged by a run starting up to
  // W - 1 positions before it.
  logic [3:0] run_back;

  assign run_back = window == 2'd0 ? 4'b0001
                  : window == 2'd1 ? 4'b0011
                  : window == 2'd2 ? 4'b0111
                  : 4'b1111;

  logic [3:0][3:0] flagged_count_q;

  for (genvar sub = 0; sub < 4; sub++) begin : g_flag
    assign flag[sub] = |(run_back & {run_reached[sub], run_reached[sub + 1],
                                     run_reached[sub + 2], run_reached[sub + 3]});

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        flagged_count_q[sub] <= 4'd0;
      end else begin
        flagged_count_q[sub] <= flag[sub] ? last_q[sub] : 4'd0;
      end
    end
  end

  assign flagged_count = flagged_count_q;

endmodule
