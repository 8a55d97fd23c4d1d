// ---------------------------------------------------------------------------
// dpu_rcu.sv : row context unit with four lanes
// ---------------------------------------------------------------------------

module dpu_rcu (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Partitions
  input  logic [3:0]       ctx_row_start,
  input  logic [3:0][5:0]  ctx_row_addr,
  input  logic [3:0]       ctx_store_valid,
  input  logic [3:0][63:0] ctx_store_data,
  input  logic [3:0][3:0]  ctx_store_peak,
  output logic [3:0]       ctx_load_valid,
  output logic [3:0][63:0] ctx_load_data,

  // Configuration
  input  logic [6:0]       gate_width,
  input  logic [2:0]       visits_per_result,

  // Context access
  input  logic             ctx_req,
  input  logic             ctx_write,
  input  logic [1:0]       ctx_partition,
  input  logic             ctx_bank,
  input  logic [5:0]       ctx_row,
  input  logic [2:0]       ctx_macropixel,
  input  logic [31:0]      ctx_wdata,
  output logic             ctx_ack,
  output logic             ctx_err,
  output logic [31:0]      ctx_rdata,

  // Status and events
  output logic             init_done,
  output logic [3:0]       row_loaded,
  output logic [3:0]       depth_drop,

  // Depth records towards the FIFO
  output logic             link_valid,
  output logic [41:0]      link_data,
  input  logic             link_take
);

  logic             init_write;
  logic [8:0]       init_address;
  logic [3:0]       access_request;
  logic [3:0]       access_ack;
  logic [3:0]       access_error;
  logic [3:0][31:0] access_read_data;
  logic [4:0]       link_stage_valid;
  logic [4:0][41:0] link_stage_data;
  logic [4:0]       link_stage_take;

  // ---------------------------------------------------------------------------
  // SRAM initializer
  // ---------------------------------------------------------------------------
  dpu_sram_init u_init (
    .clk          (clk),
    .rst_n        (rst_n),
    .init_write   (init_write),
    .init_address (init_address),
    .init_done    (init_done)
  );

  // ---------------------------------------------------------------------------
  // Context access routing
  // ---------------------------------------------------------------------------
  assign access_request[0] = ctx_req & (ctx_partition == 2'd0);
  assign access_request[1] = ctx_req & (ctx_partition == 2'd1);
  assign access_request[2] = ctx_req & (ctx_partition == 2'd2);
  assign access_request[3] = ctx_req & (ctx_partition == 2'd3);

  // Only the addressed lane answers
  assign ctx_ack   = |access_ack;
  assign ctx_err   = |(access_ack & access_error);
  assign ctx_rdata = access_read_data[ctx_partition];

  // ---------------------------------------------------------------------------
  // Depth link, lane 0 to lane 3
  // ---------------------------------------------------------------------------
  assign link_stage_valid[0] = 1'b0;
  assign link_stage_data[0]  = '0;
  assign link_valid          = link_stage_valid[4];
  assign link_data           = link_stage_data[4];
  assign link_stage_take[4]  = link_take;

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  dpu_lane #(
    .LANE (2'd0)
  ) u_lane0 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ctx_row_start     (ctx_row_start[0]),
    .ctx_row_addr      (ctx_row_addr[0]),
    .ctx_store_valid   (ctx_store_valid[0]),
    .ctx_store_data    (ctx_store_data[0]),
    .ctx_store_peak    (ctx_store_peak[0]),
    .ctx_load_valid    (ctx_load_valid[0]),
    .ctx_load_data     (ctx_load_data[0]),
    .gate_width        (gate_width),
    .visits_per_result (visits_per_result),
    .init_write        (init_write),
    .init_address      (init_address),
    .init_done         (init_done),
    .access_request    (access_request[0]),
    .access_write      (ctx_write),
    .access_bank       (ctx_bank),
    .access_row        (ctx_row),
    .access_macropixel (ctx_macropixel),
    .access_write_data (ctx_wdata),
    .access_ack        (access_ack[0]),
    .access_error      (access_error[0]),
    .access_read_data  (access_read_data[0]),
    .row_loaded        (row_loaded[0]),
    .depth_drop        (depth_drop[0]),
    .link_in_valid     (link_stage_valid[0]),
    .link_in_data      (link_stage_data[0]),
    .link_in_take      (link_stage_take[0]),
    .link_out_valid    (link_stage_valid[1]),
    .link_out_data     (link_stage_data[1]),
    .link_out_take     (link_stage_take[1])
  );

  dpu_lane #(
    .LANE (2'd1)
  ) u_lane1 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ctx_row_start     (ctx_row_start[1]),
    .ctx_row_addr      (ctx_row_addr[1]),
    .ctx_store_valid   (ctx_store_valid[1]),
    .ctx_store_data    (ctx_store_data[1]),
    .ctx_store_peak    (ctx_store_peak[1]),
    .ctx_load_valid    (ctx_load_valid[1]),
    .ctx_load_data     (ctx_load_data[1]),
    .gate_width        (gate_width),
    .visits_per_result (visits_per_result),
    .init_write        (init_write),
    .init_address      (init_address),
    .init_done         (init_done),
    .access_request    (access_request[1]),
    .access_write      (ctx_write),
    .access_bank       (ctx_bank),
    .access_row        (ctx_row),
    .access_macropixel (ctx_macropixel),
    .access_write_data (ctx_wdata),
    .access_ack        (access_ack[1]),
    .access_error      (access_error[1]),
    .access_read_data  (access_read_data[1]),
    .row_loaded        (row_loaded[1]),
    .depth_drop        (depth_drop[1]),
    .link_in_valid     (link_stage_valid[1]),
    .link_in_data      (link_stage_data[1]),
    .link_in_take      (link_stage_take[1]),
    .link_out_valid    (link_stage_valid[2]),
    .link_out_data     (link_stage_data[2]),
    .link_out_take     (link_stage_take[2])
  );

  dpu_lane #(
    .LANE (2'd2)
  ) u_lane2 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ctx_row_start     (ctx_row_start[2]),
    .ctx_row_addr      (ctx_row_addr[2]),
    .ctx_store_valid   (ctx_store_valid[2]),
    .ctx_store_data    (ctx_store_data[2]),
    .ctx_store_peak    (ctx_store_peak[2]),
    .ctx_load_valid    (ctx_load_valid[2]),
    .ctx_load_data     (ctx_load_data[2]),
    .gate_width        (gate_width),
    .visits_per_result (visits_per_result),
    .init_write        (init_write),
    .init_address      (init_address),
    .init_done         (init_done),
    .access_request    (access_request[2]),
    .access_write      (ctx_write),
    .access_bank       (ctx_bank),
    .access_row        (ctx_row),
    .access_macropixel (ctx_macropixel),
    .access_write_data (ctx_wdata),
    .access_ack        (access_ack[2]),
    .access_error      (access_error[2]),
    .access_read_data  (access_read_data[2]),
    .row_loaded        (row_loaded[2]),
    .depth_drop        (depth_drop[2]),
    .link_in_valid     (link_stage_valid[2]),
    .link_in_data      (link_stage_data[2]),
    .link_in_take      (link_stage_take[2]),
    .link_out_valid    (link_stage_valid[3]),
    .link_out_data     (link_stage_data[3]),
    .link_out_take     (link_stage_take[3])
  );

  dpu_lane #(
    .LANE (2'd3)
  ) u_lane3 (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .ctx_row_start     (ctx_row_start[3]),
    .ctx_row_addr      (ctx_row_addr[3]),
    .ctx_store_valid   (ctx_store_valid[3]),
    .ctx_store_data    (ctx_store_data[3]),
    .ctx_store_peak    (ctx_store_peak[3]),
    .ctx_load_valid    (ctx_load_valid[3]),
    .ctx_load_data     (ctx_load_data[3]),
    .gate_width        (gate_width),
    .visits_per_result (visits_per_result),
    .init_write        (init_write),
    .init_address      (init_address),
    .init_done         (init_done),
    .access_request    (access_request[3]),
    .access_write      (ctx_write),
    .access_bank       (ctx_bank),
    .access_row        (ctx_row),
    .access_macropixel (ctx_macropixel),
    .access_write_data (ctx_wdata),
    .access_ack        (access_ack[3]),
    .access_error      (access_error[3]),
    .access_read_data  (access_read_data[3]),
    .row_loaded        (row_loaded[3]),
    .depth_drop        (depth_drop[3]),
    .link_in_valid     (link_stage_valid[3]),
    .link_in_data      (link_stage_data[3]),
    .link_in_take      (link_stage_take[3]),
    .link_out_valid    (link_stage_valid[4]),
    .link_out_data     (link_stage_data[4]),
    .link_out_take     (link_stage_take[4])
  );

endmodule
