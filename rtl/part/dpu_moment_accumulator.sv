// ---------------------------------------------------------------------------
// dpu_moment_accumulator.sv : gated count, moment and background sums
// ---------------------------------------------------------------------------

module dpu_moment_accumulator (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0][3:0] count,
  input  logic [3:0][5:0] offset,
  input  logic [3:0][4:0] offset_bin,
  input  logic [3:0]      offset_in_width,
  input  logic [3:0]      gate_bin,
  input  logic [3:0]      flag,
  input  logic [3:0][3:0] flagged_count,

  input  logic            load_enable,
  input  logic [31:0]     load_sums,
  input  logic            load_saturated,

  output logic [3:0]      in_gate,
  output logic [31:0]     sums_word,
  output logic            saturated
);

  // ---------------------------------------------------------------------------
  // Stage 1: gate membership and products
  // ---------------------------------------------------------------------------
  logic [3:0]      in_gate_q;
  logic [3:0]      moment_hit_q;
  logic [3:0][9:0] product_q;

  for (genvar sub = 0; sub < 4; sub++) begin : g_gate
    assign in_gate[sub] = offset_in_width[sub] && offset_bin[sub] == {1'b0, gate_bin};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_gate_q    <= '0;
      moment_hit_q <= '0;
    end else begin
      in_gate_q    <= in_gate;
      moment_hit_q <= in_gate & flag;
    end
  end

  // Products are taken for every sub-bin and masked a stage later
  always_ff @(posedge clk) begin
    for (int sub = 0; sub < 4; sub++) begin
      product_q[sub] <= 10'(count[sub]) * 10'(offset[sub]);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: increments of the cycle
  // ---------------------------------------------------------------------------
  logic [3:0][3:0] gate_count;
  logic [3:0][3:0] outside_count;
  logic [3:0][9:0] moment_part;

  for (genvar sub = 0; sub < 4; sub++) begin : g_mask
    assign gate_count[sub]    = in_gate_q[sub] ? flagged_count[sub] : 4'd0;
    assign outside_count[sub] = in_gate_q[sub] ? 4'd0 : flagged_count[sub];
    assign moment_part[sub]   = moment_hit_q[sub] ? product_q[sub] : 10'd0;
  end

  logic [5:0]  count_step;
  logic [11:0] moment_step;
  logic [5:0]  background_step;

  assign count_step      = (6'(gate_count[0]) + 6'(gate_count[1]))
                         + (6'(gate_count[2]) + 6'(gate_count[3]));
  assign moment_step     = (12'(moment_part[0]) + 12'(moment_part[1]))
                         + (12'(moment_part[2]) + 12'(moment_part[3]));
  assign background_step = (6'(outside_count[0]) + 6'(outside_count[1]))
                         + (6'(outside_count[2]) + 6'(outside_count[3]));

  logic [5:0]  count_step_q;
  logic [11:0] moment_step_q;
  logic [5:0]  background_step_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_step_q      <= '0;
      moment_step_q     <= '0;
      background_step_q <= '0;
    end else begin
      count_step_q      <= count_step;
      moment_step_q     <= moment_step;
      background_step_q <= background_step;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3: saturating sums
  // ---------------------------------------------------------------------------
  // The top bit of each candidate sum marks a step past its limit (511, 32767
  // and 4095). Any one of them stops all three for the rest of the result.
  logic [8:0]  count_q;
  logic [14:0] moment_q;
  logic [11:0] background_q;
  logic        saturated_q;

  logic [9:0]  count_sum;
  logic [15:0] moment_sum;
  logic [12:0] background_sum;
  logic        overflow;
  logic        hold;

  assign count_sum      = 10'(count_q) + 10'(count_step_q);
  assign moment_sum     = 16'(moment_q) + 16'(moment_step_q);
  assign background_sum = 13'(background_q) + 13'(background_step_q);
  assign overflow       = count_sum[9] || moment_sum[15] || background_sum[12];
  assign hold           = saturated_q || overflow;

  logic [8:0]  count_next;
  logic [14:0] moment_next;
  logic [11:0] background_next;
  logic        saturated_next;

  assign count_next      = hold ? count_q : count_sum[8:0];
  assign moment_next     = hold ? moment_q : moment_sum[14:0];
  assign background_next = hold ? background_q : background_sum[11:0];
  assign saturated_next  = hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q      <= '0;
      moment_q     <= '0;
      background_q <= '0;
      saturated_q  <= 1'b0;
    end else if (load_enable) begin
      count_q      <= load_sums[8:0];
      moment_q     <= load_sums[23:9];
      background_q <= {load_sums[31:24], 4'd0};
      saturated_q  <= load_saturated;
    end else begin
      count_q      <= count_next;
      moment_q     <= moment_next;
      background_q <= background_next;
      saturated_q  <= saturated_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Outgoing view
  // ---------------------------------------------------------------------------
  // The record reads the next state, so that the increment still in flight
  // when the row marker arrives is already counted.
  assign sums_word = {background_next[11:4], moment_next, count_next};
  assign saturated = saturated_next;

endmodule
