// ---------------------------------------------------------------------------
// dpu_gate_tracker.sv : coarse histogram and running peak bin
// ---------------------------------------------------------------------------

module dpu_gate_tracker (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [15:0]     bin_clk,

  input  logic [3:0][3:0] flagged_count,
  input  logic [3:0]      bin_index,
  input  logic            bin_update,
  input  logic            bin_restart,
  input  logic            bin_clear,

  input  logic [3:0]      gate_bin,
  input  logic            load_enable,
  input  logic [3:0]      load_gate_bin,

  output logic [3:0]      peak
);

  // ---------------------------------------------------------------------------
  // Bin update
  // ---------------------------------------------------------------------------
  // Each bin has its own gated clock, opened in the cycles that update it and
  // for the clears, so every bin can take the same next value.
  logic [15:0][7:0] bin;
  logic [5:0]       step;
  logic [8:0]       bin_sum;
  logic [7:0]       bin_value;

  assign step = (6'(flagged_count[0]) + 6'(flagged_count[1]))
              + (6'(flagged_count[2]) + 6'(flagged_count[3]));

  assign bin_sum   = 9'(bin[bin_index]) + 9'(step);
  assign bin_value = bin_sum[8] ? 8'd255 : bin_sum[7:0];

  for (genvar index = 0; index < 16; index++) begin : g_bin
    logic [7:0] bin_q;

    always_ff @(posedge bin_clk[index]) begin
      bin_q <= bin_clear ? 8'd0 : bin_value;
    end

    assign bin[index] = bin_q;
  end

  // ---------------------------------------------------------------------------
  // Peak
  // ---------------------------------------------------------------------------
  // Bins only grow between clears, so the peak value is the largest bin and
  // the peak bin follows its own updates without a separate test.
  logic [3:0] peak_q;
  logic [7:0] peak_value_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_q       <= 4'd0;
      peak_value_q <= 8'd0;
    end else if (load_enable) begin
      peak_q       <= load_gate_bin;
      peak_value_q <= 8'd0;
    end else if (bin_restart) begin
      peak_q       <= gate_bin;
      peak_value_q <= 8'd0;
    end else if (bin_update && bin_value > peak_value_q) begin
      peak_q       <= bin_index;
      peak_value_q <= bin_value;
    end
  end

  assign peak = peak_q;

endmodule
