// ---------------------------------------------------------------------------
// dpu_sram_init.sv : SRAM initializer after reset
// ---------------------------------------------------------------------------

module dpu_sram_init (
  input  logic       clk,
  input  logic       rst_n,
  output logic       init_write,
  output logic [8:0] init_address,
  output logic       init_done
);

  logic [9:0] count_q;

  // Address counter, stops at 512
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (!count_q[9]) begin
      count_q <= count_q + 10'd1;
    end
  end

  // INIT_DONE rises with the last write presented, so any access that it
  // releases reaches the macro at least one cycle after that write.
  assign init_write   = ~count_q[9];
  assign init_address = count_q[8:0];
  assign init_done    = count_q[9];

endmodule
