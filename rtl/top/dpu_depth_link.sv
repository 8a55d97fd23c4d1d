// ---------------------------------------------------------------------------
// dpu_depth_link.sv : one stage of the lane-to-lane depth link
// ---------------------------------------------------------------------------

module dpu_depth_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Record of this lane's ranger
  input  logic        own_valid,
  input  logic [41:0] own_data,
  output logic        own_take,

  // Record of the stage upstream
  input  logic        upstream_valid,
  input  logic [41:0] upstream_data,
  output logic        upstream_take,

  // Towards the next stage
  output logic        out_valid,
  output logic [41:0] out_data,
  input  logic        out_take
);

  logic        valid_q;
  logic        upstream_turn_q;
  logic [41:0] data_q;
  logic        pick_upstream;
  logic        load;
  logic        data_clk;

  // ---------------------------------------------------------------------------
  // Choice between the two sources
  // ---------------------------------------------------------------------------
  // The stage takes a record only while it is empty, so no ready signal
  // runs combinationally from one lane to the next.
  assign pick_upstream = upstream_valid & (~own_valid | upstream_turn_q);
  assign upstream_take = ~valid_q & pick_upstream;
  assign own_take      = ~valid_q & own_valid & ~pick_upstream;
  assign load          = upstream_take | own_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q         <= 1'b0;
      upstream_turn_q <= 1'b0;
    end else begin
      if (load) begin
        valid_q <= 1'b1;
      end else if (out_take) begin
        valid_q <= 1'b0;
      end
      if (load & upstream_valid & own_valid) begin
        upstream_turn_q <= ~pick_upstream;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record register
  // ---------------------------------------------------------------------------
  dpu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= pick_upstream ? upstream_data : own_data;
  end

  assign out_valid = valid_q;
  assign out_data  = data_q;

endmodule
