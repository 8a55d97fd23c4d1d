// ---------------------------------------------------------------------------
// dpu_sram.sv : SRAM macro wrapper with read capture
// ---------------------------------------------------------------------------

module dpu_sram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        request,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        select_n_q;
  logic        write_n_q;
  logic        capture_q;
  logic [8:0]  address_q;
  logic [31:0] write_data_q;
  logic [31:0] rd_data_q;
  logic [31:0] macro_dout;
  logic        address_clk;
  logic        write_data_clk;
  logic        capture_clk;

  // ---------------------------------------------------------------------------
  // Port 0 controls
  // ---------------------------------------------------------------------------
  // The macro pins are driven straight from these registers, placed at the
  // pins, because the address and control pins carry a tight slew limit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_n_q <= 1'b1;
      write_n_q  <= 1'b1;
      capture_q  <= 1'b0;
    end else begin
      select_n_q <= ~request;
      write_n_q  <= ~write;
      capture_q  <= ~select_n_q & write_n_q;
    end
  end

  // Address and write data
  dpu_clock_gate u_address_gate (
    .clk         (clk),
    .enable      (request),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    address_q <= address;
  end

  dpu_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (request & write),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_data_q <= write_data;
  end

  // ---------------------------------------------------------------------------
  // Macro
  // ---------------------------------------------------------------------------
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (select_n_q),
    .web0   (write_n_q),
    .wmask0 (4'b1111),
    .addr0  (address_q),
    .din0   (write_data_q),
    .dout0  (macro_dout),
    .clk1   (1'b0),
    .csb1   (1'b1),
    .addr1  (9'd0),
    .dout1  ()
  );

  // ---------------------------------------------------------------------------
  // Read capture
  // ---------------------------------------------------------------------------
  // dout0 is valid only from after the falling edge until shortly after the
  // next rising edge, so it is captured with no logic in front. The clock is
  // enabled only in the cycle after a read, and the word then holds.
  dpu_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_q),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data_q <= macro_dout;
  end

  assign read_data = rd_data_q;

endmodule
