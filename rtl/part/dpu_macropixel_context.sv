// ---------------------------------------------------------------------------
// dpu_macropixel_context.sv : settings registers of one macropixel
// ---------------------------------------------------------------------------

module dpu_macropixel_context (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       shot_start,

  input  logic       load_enable,
  input  logic [3:0] load_order,
  input  logic [1:0] load_window,
  input  logic [3:0] load_gate_bin,
  input  logic [2:0] load_visits,

  input  logic       lookup_write,
  input  logic [3:0] lookup_order,
  input  logic [1:0] lookup_window,

  output logic [3:0] order,
  output logic [1:0] window,
  output logic [3:0] next_order,
  output logic [1:0] next_window,
  output logic [3:0] gate_bin,
  output logic [2:0] visits
);

  // ---------------------------------------------------------------------------
  // Order and window
  // ---------------------------------------------------------------------------
  // The lookup writes the values for the next shot, which take force at the
  // shot start. The filter forms a sample's flags a cycle later, so it is
  // given the values in force for the last sample.
  logic [3:0] order_q;
  logic [1:0] window_q;
  logic [3:0] next_order_q;
  logic [1:0] next_window_q;
  logic [3:0] order_now;
  logic [1:0] window_now;

  assign order_now  = shot_start ? next_order_q : order_q;
  assign window_now = shot_start ? next_window_q : window_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_q       <= 4'd2;
      window_q      <= 2'd1;
      next_order_q  <= 4'd2;
      next_window_q <= 2'd1;
    end else if (load_enable) begin
      order_q       <= load_order;
      window_q      <= load_window;
      next_order_q  <= load_order;
      next_window_q <= load_window;
    end else begin
      order_q  <= order_now;
      window_q <= window_now;
      if (lookup_write) begin
        next_order_q  <= lookup_order;
        next_window_q <= lookup_window;
      end
    end
  end

  assign order       = order_q;
  assign window      = window_q;
  assign next_order  = next_order_q;
  assign next_window = next_window_q;

  // ---------------------------------------------------------------------------
  // Gate bin and visit count
  // ---------------------------------------------------------------------------
  logic [3:0] gate_bin_q;
  logic [2:0] visits_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_bin_q <= 4'd8;
      visits_q   <= 3'd0;
    end else if (load_enable) begin
      gate_bin_q <= load_gate_bin;
      visits_q   <= load_visits;
    end
  end

  assign gate_bin = gate_bin_q;
  assign visits   = visits_q;

endmodule
