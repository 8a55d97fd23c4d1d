// ---------------------------------------------------------------------------
// lane_miter.sv : a lane against the mutant's lane, every input free
// ---------------------------------------------------------------------------
// Written for make drain-mutant-proofs, which builds a copy of the
// mutant's RTL with every module renamed NAME_mutant. The design and the
// mutant run side by side on the same inputs, in functional mode (scan_en
// low), and must give the same lane stage output (drain_idle) in every cycle
// after the first. The make rule also shows that the mutated logic reaches
// no other output, so that the two lanes agree at every output.
// The lane stands alone, so that every input is free: a proof here holds
// for any partition and any top.

module drain_proof_lane_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ctx_row_start,
  input  logic [5:0]  ctx_row_addr,
  input  logic        ctx_store_valid,
  input  logic [63:0] ctx_store_data,
  input  logic [3:0]  ctx_store_peak,
  input  logic [6:0]  gate_width,
  input  logic [2:0]  visits_per_result,
  input  logic        init_write,
  input  logic [8:0]  init_address,
  input  logic        init_done,
  input  logic        access_request,
  input  logic        access_write,
  input  logic        access_bank,
  input  logic [5:0]  access_row,
  input  logic [2:0]  access_macropixel,
  input  logic [31:0] access_write_data,
  input  logic        link_in_valid,
  input  logic [41:0] link_in_data,
  input  logic        link_out_take
);

  logic        design_ctx_load_valid;
  logic [63:0] design_ctx_load_data;
  logic        design_access_ack;
  logic        design_access_error;
  logic [31:0] design_access_read_data;
  logic        design_row_loaded;
  logic        design_depth_drop;
  logic        design_link_in_take;
  logic        design_link_out_valid;
  logic [41:0] design_link_out_data;
  logic        design_drain_idle;

  dpu_lane design_lane (
    .clk, .rst_n, .scan_en (1'b0), .ctx_row_start, .ctx_row_addr, .ctx_store_valid,
    .ctx_store_data, .ctx_store_peak, .gate_width, .visits_per_result, .init_write,
    .init_address, .init_done, .access_request, .access_write, .access_bank, .access_row,
    .access_macropixel, .access_write_data, .link_in_valid, .link_in_data, .link_out_take,
    .ctx_load_valid (design_ctx_load_valid), .ctx_load_data (design_ctx_load_data),
    .access_ack (design_access_ack), .access_error (design_access_error),
    .access_read_data (design_access_read_data), .row_loaded (design_row_loaded),
    .depth_drop (design_depth_drop), .link_in_take (design_link_in_take),
    .link_out_valid (design_link_out_valid), .link_out_data (design_link_out_data),
    .drain_idle (design_drain_idle)
  );

  logic        mutant_ctx_load_valid;
  logic [63:0] mutant_ctx_load_data;
  logic        mutant_access_ack;
  logic        mutant_access_error;
  logic [31:0] mutant_access_read_data;
  logic        mutant_row_loaded;
  logic        mutant_depth_drop;
  logic        mutant_link_in_take;
  logic        mutant_link_out_valid;
  logic [41:0] mutant_link_out_data;
  logic        mutant_drain_idle;

  dpu_lane_mutant mutant_lane (
    .clk, .rst_n, .scan_en (1'b0), .ctx_row_start, .ctx_row_addr, .ctx_store_valid,
    .ctx_store_data, .ctx_store_peak, .gate_width, .visits_per_result, .init_write,
    .init_address, .init_done, .access_request, .access_write, .access_bank, .access_row,
    .access_macropixel, .access_write_data, .link_in_valid, .link_in_data, .link_out_take,
    .ctx_load_valid (mutant_ctx_load_valid), .ctx_load_data (mutant_ctx_load_data),
    .access_ack (mutant_access_ack), .access_error (mutant_access_error),
    .access_read_data (mutant_access_read_data), .row_loaded (mutant_row_loaded),
    .depth_drop (mutant_depth_drop), .link_in_take (mutant_link_in_take),
    .link_out_valid (mutant_link_out_valid), .link_out_data (mutant_link_out_data),
    .drain_idle (mutant_drain_idle)
  );

  // The first cycle is in reset; the lane stages must agree in every other
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;
  always_comb if (first) assume (!rst_n);
  always_comb if (!first) assert (design_drain_idle == mutant_drain_idle);

endmodule
