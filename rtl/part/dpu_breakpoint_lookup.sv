// ---------------------------------------------------------------------------
// dpu_breakpoint_lookup.sv : shared breakpoint lookup for order and window
// ---------------------------------------------------------------------------

module dpu_breakpoint_lookup #(
  parameter int MACROPIXELS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          start,
  input  logic                          abort,

  input  logic [MACROPIXELS-1:0][11:0]  rate_integer,
  input  logic [7:1][11:0]              threshold,
  input  logic [7:0][3:0]               table_order,
  input  logic [7:0][1:0]               table_window,

  output logic                          write_valid,
  output logic [$clog2(MACROPIXELS)-1:0] write_pixel,
  output logic [3:0]                    write_order,
  output logic [1:0]                    write_window
);

  localparam int PixelBits = $clog2(MACROPIXELS);

  // ---------------------------------------------------------------------------
  // Macropixel sequence
  // ---------------------------------------------------------------------------
  // One macropixel a cycle from the start pulse. A shot start aborts the
  // sequence and the write in flight.
  logic                 active_q;
  logic [PixelBits-1:0] pixel_q;
  logic [PixelBits-1:0] pixel;
  logic                 compare_valid;

  assign pixel         = start ? '0 : pixel_q;
  assign compare_valid = (start || active_q) && !abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      pixel_q  <= '0;
    end else begin
      active_q <= compare_valid && pixel != PixelBits'(MACROPIXELS - 1);
      pixel_q  <= pixel + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Threshold compare
  // ---------------------------------------------------------------------------
  // R >= 64 T holds exactly when the integer part of R reaches T.
  logic [7:1] above;
  logic [7:1] above_q;
  logic       stage_valid_q;
  logic [PixelBits-1:0] stage_pixel_q;

  for (genvar entry = 1; entry < 8; entry++) begin : g_compare
    assign above[entry] = rate_integer[pixel] >= threshold[entry];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_q       <= '0;
      stage_valid_q <= 1'b0;
      stage_pixel_q <= '0;
    end else begin
      above_q       <= above;
      stage_valid_q <= compare_valid;
      stage_pixel_q <= pixel;
    end
  end

  // ---------------------------------------------------------------------------
  // Band and table entry
  // ---------------------------------------------------------------------------
  logic [2:0] band;

  always_comb begin
    band = '0;
    for (int entry = 1; entry < 8; entry++) begin
      band = band + 3'(above_q[entry]);
    end
  end

  assign write_valid  = stage_valid_q && !abort;
  assign write_pixel  = stage_pixel_q;
  assign write_order  = table_order[band];
  assign write_window = table_window[band];

endmodule
