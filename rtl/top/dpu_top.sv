// ---------------------------------------------------------------------------
// dpu_top.sv : SEXTANS-DPU top level
// ---------------------------------------------------------------------------

module dpu_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Front end
  input  logic [127:0] fe0_data,
  input  logic [127:0] fe1_data,
  input  logic [127:0] fe2_data,
  input  logic [127:0] fe3_data,
  input  logic         fe0_shot,
  input  logic         fe1_shot,
  input  logic         fe2_shot,
  input  logic         fe3_shot,
  input  logic         fe0_row,
  input  logic         fe1_row,
  input  logic         fe2_row,
  input  logic         fe3_row,
  input  logic [5:0]   fe0_row_addr,
  input  logic [5:0]   fe1_row_addr,
  input  logic [5:0]   fe2_row_addr,
  input  logic [5:0]   fe3_row_addr,

  // Depth stream
  output logic [47:0]  depth_data,
  output logic         depth_valid,
  input  logic         depth_ready,

  // APB
  input  logic [11:0]  paddr,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,

  // Waveform bus
  input  logic [143:0] wf_in_data,
  output logic [143:0] wf_out_data,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic clk_rst_n;
  logic presetn_sync;
  logic clk_rst_n_view;
  logic prst_n_view;

  // clk domain reset
  dpu_reset_sync u_clk_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (clk_rst_n)
  );

  // pclk domain reset
  dpu_reset_sync u_pclk_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (presetn_sync)
  );

  // clk domain reset as the pclk side sees it
  dpu_reset_sync u_clk_reset_view (
    .clk         (pclk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (clk_rst_n_view)
  );

  // pclk domain reset as the clk side sees it
  dpu_reset_sync u_pclk_reset_view (
    .clk         (clk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (prst_n_view)
  );

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------
  logic [3:0][127:0] fe_data;
  logic [3:0]        fe_shot;
  logic [3:0]        fe_row;
  logic [3:0][5:0]   fe_row_addr;
  logic              cfg_valid;
  logic [3:0]        cfg_addr;
  logic [31:0]       cfg_data;
  logic [3:0]        ctx_load_valid;
  logic [3:0][63:0]  ctx_load_data;
  logic [3:0]        ctx_row_start;
  logic [3:0][5:0]   ctx_row_addr;
  logic [3:0]        ctx_store_valid;
  logic [3:0][63:0]  ctx_store_data;
  logic [3:0][3:0]   ctx_store_peak;
  logic [3:0]        row_ignored;
  logic [3:0]        shot_error;
  logic [4:0][7:0]   scan_chain;

  assign fe_data     = {fe3_data, fe2_data, fe1_data, fe0_data};
  assign fe_shot     = {fe3_shot, fe2_shot, fe1_shot, fe0_shot};
  assign fe_row      = {fe3_row, fe2_row, fe1_row, fe0_row};
  assign fe_row_addr = {fe3_row_addr, fe2_row_addr, fe1_row_addr, fe0_row_addr};

  // The clk chains run through partitions 0 to 3 in order and are stitched
  // in the layout.
  assign scan_chain[0] = scan_in[7:0];
  assign scan_out[7:0] = scan_chain[4];
  assign scan_out[8]   = 1'b0;

  // Partition k sits above front-end bus k
  dpu_part u_part0 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .fe_data            (fe_data[0]),
    .fe_shot            (fe_shot[0]),
    .fe_row             (fe_row[0]),
    .fe_row_addr        (fe_row_addr[0]),
    .cfg_valid          (cfg_valid),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .ctx_load_valid     (ctx_load_valid[0]),
    .ctx_load_data      (ctx_load_data[0]),
    .ctx_row_start      (ctx_row_start[0]),
    .ctx_row_addr       (ctx_row_addr[0]),
    .ctx_store_valid    (ctx_store_valid[0]),
    .ctx_store_data     (ctx_store_data[0]),
    .ctx_store_peak     (ctx_store_peak[0]),
    .status_row_ignored (row_ignored[0]),
    .status_shot_error  (shot_error[0]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_chain[0]),
    .scan_out           (scan_chain[1])
  );

  dpu_part u_part1 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .fe_data            (fe_data[1]),
    .fe_shot            (fe_shot[1]),
    .fe_row             (fe_row[1]),
    .fe_row_addr        (fe_row_addr[1]),
    .cfg_valid          (cfg_valid),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .ctx_load_valid     (ctx_load_valid[1]),
    .ctx_load_data      (ctx_load_data[1]),
    .ctx_row_start      (ctx_row_start[1]),
    .ctx_row_addr       (ctx_row_addr[1]),
    .ctx_store_valid    (ctx_store_valid[1]),
    .ctx_store_data     (ctx_store_data[1]),
    .ctx_store_peak     (ctx_store_peak[1]),
    .status_row_ignored (row_ignored[1]),
    .status_shot_error  (shot_error[1]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_chain[1]),
    .scan_out           (scan_chain[2])
  );

  dpu_part u_part2 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .fe_data            (fe_data[2]),
    .fe_shot            (fe_shot[2]),
    .fe_row             (fe_row[2]),
    .fe_row_addr        (fe_row_addr[2]),
    .cfg_valid          (cfg_valid),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .ctx_load_valid     (ctx_load_valid[2]),
    .ctx_load_data      (ctx_load_data[2]),
    .ctx_row_start      (ctx_row_start[2]),
    .ctx_row_addr       (ctx_row_addr[2]),
    .ctx_store_valid    (ctx_store_valid[2]),
    .ctx_store_data     (ctx_store_data[2]),
    .ctx_store_peak     (ctx_store_peak[2]),
    .status_row_ignored (row_ignored[2]),
    .status_shot_error  (shot_error[2]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_chain[2]),
    .scan_out           (scan_chain[3])
  );

  dpu_part u_part3 (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .fe_data            (fe_data[3]),
    .fe_shot            (fe_shot[3]),
    .fe_row             (fe_row[3]),
    .fe_row_addr        (fe_row_addr[3]),
    .cfg_valid          (cfg_valid),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .ctx_load_valid     (ctx_load_valid[3]),
    .ctx_load_data      (ctx_load_data[3]),
    .ctx_row_start      (ctx_row_start[3]),
    .ctx_row_addr       (ctx_row_addr[3]),
    .ctx_store_valid    (ctx_store_valid[3]),
    .ctx_store_data     (ctx_store_data[3]),
    .ctx_store_peak     (ctx_store_peak[3]),
    .status_row_ignored (row_ignored[3]),
    .status_shot_error  (shot_error[3]),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_chain[3]),
    .scan_out           (scan_chain[4])
  );

  // ---------------------------------------------------------------------------
  // Register block
  // ---------------------------------------------------------------------------
  logic        hs_req;
  logic        hs_write;
  logic [11:2] hs_addr;
  logic [31:0] hs_wdata;
  logic        hs_ack;
  logic        hs_err;
  logic [31:0] hs_rdata;
  logic [6:0]  gate_width;
  logic [2:0]  visits_per_result;
  logic        ctx_req;
  logic        ctx_write;
  logic [1:0]  ctx_partition;
  logic        ctx_bank;
  logic [5:0]  ctx_row;
  logic [2:0]  ctx_macropixel;
  logic [31:0] ctx_wdata;
  logic        ctx_ack;
  logic        ctx_err;
  logic [31:0] ctx_rdata;
  logic        init_done;
  logic [3:0]  row_loaded;
  logic [3:0]  depth_drop;

  dpu_apb_slave u_apb (
    .pclk           (pclk),
    .presetn_sync   (presetn_sync),
    .clk_rst_n_view (clk_rst_n_view),
    .paddr          (paddr),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .hs_req         (hs_req),
    .hs_write       (hs_write),
    .hs_addr        (hs_addr),
    .hs_wdata       (hs_wdata),
    .hs_ack         (hs_ack),
    .hs_err         (hs_err),
    .hs_rdata       (hs_rdata)
  );

  dpu_regs u_regs (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .prst_n_view       (prst_n_view),
    .hs_req            (hs_req),
    .hs_write          (hs_write),
    .hs_addr           (hs_addr),
    .hs_wdata          (hs_wdata),
    .hs_ack            (hs_ack),
    .hs_err            (hs_err),
    .hs_rdata          (hs_rdata),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .gate_width        (gate_width),
    .visits_per_result (visits_per_result),
    .ctx_req           (ctx_req),
    .ctx_write         (ctx_write),
    .ctx_partition     (ctx_partition),
    .ctx_bank          (ctx_bank),
    .ctx_row           (ctx_row),
    .ctx_macropixel    (ctx_macropixel),
    .ctx_wdata         (ctx_wdata),
    .ctx_ack           (ctx_ack),
    .ctx_err           (ctx_err),
    .ctx_rdata         (ctx_rdata),
    .init_done         (init_done),
    .row_loaded        (row_loaded),
    .row_ignored       (row_ignored),
    .shot_error        (shot_error),
    .depth_drop        (depth_drop)
  );

  // ---------------------------------------------------------------------------
  // Row context unit
  // ---------------------------------------------------------------------------
  logic        link_valid;
  logic [41:0] link_data;
  logic        link_take;

  dpu_rcu u_rcu (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .scan_en           (scan_en),
    .ctx_row_start     (ctx_row_start),
    .ctx_row_addr      (ctx_row_addr),
    .ctx_store_valid   (ctx_store_valid),
    .ctx_store_data    (ctx_store_data),
    .ctx_store_peak    (ctx_store_peak),
    .ctx_load_valid    (ctx_load_valid),
    .ctx_load_data     (ctx_load_data),
    .gate_width        (gate_width),
    .visits_per_result (visits_per_result),
    .ctx_req           (ctx_req),
    .ctx_write         (ctx_write),
    .ctx_partition     (ctx_partition),
    .ctx_bank          (ctx_bank),
    .ctx_row           (ctx_row),
    .ctx_macropixel    (ctx_macropixel),
    .ctx_wdata         (ctx_wdata),
    .ctx_ack           (ctx_ack),
    .ctx_err           (ctx_err),
    .ctx_rdata         (ctx_rdata),
    .init_done         (init_done),
    .row_loaded        (row_loaded),
    .depth_drop        (depth_drop),
    .link_valid        (link_valid),
    .link_data         (link_data),
    .link_take         (link_take)
  );

  // ---------------------------------------------------------------------------
  // Depth output
  // ---------------------------------------------------------------------------
  dpu_depth_fifo u_depth_fifo (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .in_valid    (link_valid),
    .in_data     (link_data),
    .in_take     (link_take),
    .depth_valid (depth_valid),
    .depth_data  (depth_data),
    .depth_ready (depth_ready)
  );

  // ---------------------------------------------------------------------------
  // Waveform pipeline
  // ---------------------------------------------------------------------------
  dpu_wave_pipe u_wave (
    .clk         (clk),
    .wf_in_data  (wf_in_data),
    .wf_out_data (wf_out_data)
  );

endmodule
