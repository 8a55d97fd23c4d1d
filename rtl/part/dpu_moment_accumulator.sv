// ---------------------------------------------------------------------------
// dpu_moment_accumulator.sv : gated count, moment and background sums
// ---------------------------------------------------------------------------

module dpu_moment_accumulator (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [6:0]      gate_width,
  input  logic [5:0]      gate_margin,
  input  logic [3:0][6:0] gate_limit,
  input  logic [3:0]      gate_bin,
  input  logic [7:0]      cycle,
  input  logic            first_shot,
  input  logic            last_past_guard,

  input  logic [3:0][3:0] last_count,
  input  logic [3:0]      flag,
  input  logic [3:0][3:0] flagged_count,

  input  logic            load_enable,
  input  logic [31:0]     load_sums,
  input  logic            load_saturated,

  output logic [31:0]     sums_word,
  output logic            saturated
);

  // ---------------------------------------------------------------------------
  // Gate start
  // ---------------------------------------------------------------------------
  // Bins 0, 1 and 15 have gates moved to stay in the shot and out of the guard
  // span. The others start floor(Wg / 2) - 32 sub-bins before their bin.
  logic [9:0] gate_start;
  logic [9:0] gate_start_q;

  always_comb begin
    case (gate_bin)
      4'd0:    gate_start = 10'd0;
      4'd1:    gate_start = 10'd64;
      4'd15:   gate_start = {3'b111, ~gate_width};
      default: gate_start = {gate_bin, 6'd0} - 10'(gate_margin);
    endcase
  end

  always_ff @(posedge clk) begin
    gate_start_q <= gate_start;
  end

  // ---------------------------------------------------------------------------
  // Gate position, a cycle ahead
  // ---------------------------------------------------------------------------
  // Taken for each sample in its own cycle and used with its flags in the
  // next. Sub-bin s is at offset D + s, with D the offset of sub-bin 0, and
  // is in the gate when 0 <= D + s <= Wg - 1. Only D's low seven bits are kept
  // for the products. In the first shot of a visit a gate on bin 0 has lost
  // its guard span, so the macropixel adds nothing there.
  logic [10:0] start_offset;
  logic        start_inside;
  logic        start_before;
  logic [3:0]  in_gate;
  logic [6:0]  start_offset_q;
  logic [3:0]  in_gate_ahead_q;
  logic        counted_q;

  assign start_offset = {1'b0, cycle, 2'b00} - {1'b0, gate_start_q};
  assign start_inside = start_offset[10:7] == 4'd0;
  assign start_before = &start_offset[10:2];

  assign in_gate[0] = start_inside && start_offset[6:0] <= gate_limit[0];
  assign in_gate[1] = start_inside && start_offset[6:0] <= gate_limit[1]
                   || start_before && start_offset[1:0] == 2'd3;
  assign in_gate[2] = start_inside && start_offset[6:0] <= gate_limit[2]
                   || start_before && start_offset[1];
  assign in_gate[3] = start_inside && start_offset[6:0] <= gate_limit[3]
                   || start_before && start_offset[1:0] != 2'd0;

  always_ff @(posedge clk) begin
    start_offset_q <= start_offset[6:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_gate_ahead_q <= '0;
      counted_q       <= 1'b0;
    end else begin
      in_gate_ahead_q <= in_gate;
      counted_q       <= !(first_shot && gate_bin == 4'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 1: products
  // ---------------------------------------------------------------------------
  // Products are taken for every sub-bin and masked a stage later
  logic [3:0]       gate_hit;
  logic [3:0]       background_hit;
  logic [3:0]       in_gate_q;
  logic [3:0]       outside_gate_q;
  logic [3:0]       moment_hit_q;
  logic [3:0][10:0] product_q;

  assign gate_hit       = counted_q ? in_gate_ahead_q : 4'd0;
  assign background_hit = counted_q && last_past_guard ? ~in_gate_ahead_q : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_gate_q      <= '0;
      outside_gate_q <= '0;
      moment_hit_q   <= '0;
    end else begin
      in_gate_q      <= gate_hit;
      outside_gate_q <= background_hit;
      moment_hit_q   <= gate_hit & flag;
    end
  end

  for (genvar sub = 0; sub < 4; sub++) begin : g_product
    logic [6:0] offset;

    assign offset = start_offset_q + 7'(sub);

    always_ff @(posedge clk) begin
      product_q[sub] <= 11'(last_count[sub]) * 11'(offset);
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: increments of the cycle
  // ---------------------------------------------------------------------------
  logic [3:0][3:0]  gate_count;
  logic [3:0][3:0]  outside_count;
  logic [3:0][10:0] moment_part;

  for (genvar sub = 0; sub < 4; sub++) begin : g_mask
    assign gate_count[sub]    = in_gate_q[sub] ? flagged_count[sub] : 4'd0;
    assign outside_count[sub] = outside_gate_q[sub] ? flagged_count[sub] : 4'd0;
    assign moment_part[sub]   = moment_hit_q[sub] ? product_q[sub] : 11'd0;
  end

  logic [5:0]  count_step;
  logic [12:0] moment_step;
  logic [5:0]  background_step;

  assign count_step      = (6'(gate_count[0]) + 6'(gate_count[1]))
                         + (6'(gate_count[2]) + 6'(gate_count[3]));
  assign moment_step     = (13'(moment_part[0]) + 13'(moment_part[1]))
                         + (13'(moment_part[2]) + 13'(moment_part[3]));
  assign background_step = (6'(outside_count[0]) + 6'(outside_count[1]))
                         + (6'(outside_count[2]) + 6'(outside_count[3]));

  logic [5:0]  count_step_q;
  logic [12:0] moment_step_q;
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
