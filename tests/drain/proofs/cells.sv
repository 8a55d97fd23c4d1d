// ---------------------------------------------------------------------------
// cells.sv : models of the kit's cells that the RTL instantiates, for the
// drain proofs
// ---------------------------------------------------------------------------
// Written here from the cells' data sheet function, not copied from the kit.

// Clock gate with scan enable: the enable is latched while CLK is low
module sky130_fd_sc_hd__sdlclkp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
  reg enable_latch;
  always @* if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule

// The SRAM macro is a black box: no proof reads data through it
(* blackbox *)
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);
endmodule
