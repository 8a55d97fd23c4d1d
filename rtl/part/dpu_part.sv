// ---------------------------------------------------------------------------
// dpu_part.sv : partition of eight macropixel datapaths
// ---------------------------------------------------------------------------

module dpu_part #(
  parameter int MACROPIXELS = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] fe_data,
  input  logic         fe_shot,
  input  logic         fe_row,
  input  logic [5:0]   fe_row_addr,

  input  logic         cfg_valid,
  input  logic [3:0]   cfg_addr,
  input  logic [31:0]  cfg_data,

  input  logic         ctx_load_valid,
  input  logic [63:0]  ctx_load_data,
  output logic         ctx_row_start,
  output logic [5:0]   ctx_row_addr,
  output logic         ctx_store_valid,
  output logic [63:0]  ctx_store_data,
  output logic [3:0]   ctx_store_peak,

  output logic         status_row_ignored,
  output logic         status_shot_error,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int PixelBits = $clog2(MACROPIXELS);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Configuration copy
  // ---------------------------------------------------------------------------
  logic [7:1][11:0] threshold;
  logic [7:0][3:0]  table_order;
  logic [7:0][1:0]  table_window;
  logic [6:0]       gate_width;
  logic [2:0]       filter_shift;
  logic             run_enable;

  dpu_part_config u_config (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_valid    (cfg_valid),
    .cfg_addr     (cfg_addr),
    .cfg_data     (cfg_data),
    .threshold    (threshold),
    .table_order  (table_order),
    .table_window (table_window),
    .gate_width   (gate_width),
    .filter_shift (filter_shift),
    .run_enable   (run_enable)
  );

  // ---------------------------------------------------------------------------
  // Shot and row control
  // ---------------------------------------------------------------------------
  logic [127:0]    sample;
  logic            shot_start;
  logic            sample_used;
  logic            row_accept;
  logic [5:0]      row_addr;
  logic [7:0]      cycle;
  logic            first_shot;
  logic            last_past_guard;
  logic            window_restart;
  logic            rate_update;
  logic            lookup_start;
  logic [3:0]      bin_index;
  logic            bin_update;
  logic            bin_clear;
  logic            bin_restart;
  logic [15:0]     bin_enable;
  logic            loaded;
  logic            bin_clear_request;

  dpu_shot_control u_shot (
    .clk                (clk),
    .rst_n              (rst_n),
    .fe_data            (fe_data),
    .fe_shot            (fe_shot),
    .fe_row             (fe_row),
    .fe_row_addr        (fe_row_addr),
    .run_enable         (run_enable),
    .loaded             (loaded),
    .bin_clear_request  (bin_clear_request),
    .sample             (sample),
    .shot_start         (shot_start),
    .sample_used        (sample_used),
    .row_accept         (row_accept),
    .row_addr           (row_addr),
    .cycle              (cycle),
    .first_shot         (first_shot),
    .last_past_guard    (last_past_guard),
    .window_restart     (window_restart),
    .rate_update        (rate_update),
    .lookup_start       (lookup_start),
    .bin_index          (bin_index),
    .bin_update         (bin_update),
    .bin_clear          (bin_clear),
    .bin_restart        (bin_restart),
    .bin_enable         (bin_enable),
    .status_row_ignored (status_row_ignored),
    .status_shot_error  (status_shot_error)
  );

  // ---------------------------------------------------------------------------
  // Context swap
  // ---------------------------------------------------------------------------
  logic [MACROPIXELS-1:0][31:0] settings_word;
  logic [MACROPIXELS-1:0][31:0] sums_word;
  logic [MACROPIXELS-1:0][3:0]  peak;
  logic [MACROPIXELS-1:0]       load_enable;
  logic [63:0]                  load_data;

  dpu_swap_control #(
    .MACROPIXELS (MACROPIXELS)
  ) u_swap (
    .clk               (clk),
    .rst_n             (rst_n),
    .row_accept        (row_accept),
    .row_addr          (row_addr),
    .settings_word     (settings_word),
    .sums_word         (sums_word),
    .peak              (peak),
    .ctx_load_valid    (ctx_load_valid),
    .ctx_load_data     (ctx_load_data),
    .ctx_row_start     (ctx_row_start),
    .ctx_row_addr      (ctx_row_addr),
    .ctx_store_valid   (ctx_store_valid),
    .ctx_store_data    (ctx_store_data),
    .ctx_store_peak    (ctx_store_peak),
    .load_enable       (load_enable),
    .load_data         (load_data),
    .loaded            (loaded),
    .bin_clear_request (bin_clear_request)
  );

  // ---------------------------------------------------------------------------
  // Breakpoint lookup
  // ---------------------------------------------------------------------------
  logic [MACROPIXELS-1:0][17:0] rate;
  logic [MACROPIXELS-1:0][11:0] rate_integer;
  logic                         lookup_valid;
  logic [PixelBits-1:0]         lookup_pixel;
  logic [3:0]                   lookup_order;
  logic [1:0]                   lookup_window;

  for (genvar pixel = 0; pixel < MACROPIXELS; pixel++) begin : g_rate_integer
    assign rate_integer[pixel] = rate[pixel][17:6];
  end

  dpu_breakpoint_lookup #(
    .MACROPIXELS (MACROPIXELS)
  ) u_lookup (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (lookup_start),
    .abort        (shot_start),
    .rate_integer (rate_integer),
    .threshold    (threshold),
    .table_order  (table_order),
    .table_window (table_window),
    .write_valid  (lookup_valid),
    .write_pixel  (lookup_pixel),
    .write_order  (lookup_order),
    .write_window (lookup_window)
  );

  // ---------------------------------------------------------------------------
  // Gate geometry
  // ---------------------------------------------------------------------------
  // Shared by the macropixels: the margin floor(Wg / 2) - 32 of a gate before
  // its bin, and the last offset in the gate less the sub-bin.
  logic [6:0]      half_width;
  logic [5:0]      gate_margin;
  logic [3:0][6:0] gate_limit;

  assign half_width  = 7'((8'(gate_width) + 8'd1) >> 1);
  assign gate_margin = 6'(half_width - 7'd32);

  for (genvar sub = 0; sub < 4; sub++) begin : g_gate_limit
    assign gate_limit[sub] = gate_width - 7'(sub);
  end

  // ---------------------------------------------------------------------------
  // Tracker bin clocks
  // ---------------------------------------------------------------------------
  // Bin b of every macropixel is written only in cycles 16b to 16b + 15 and at
  // the clears, so one gate serves that bin in all eight.
  logic [15:0] bin_clk;

  for (genvar bin = 0; bin < 16; bin++) begin : g_bin_gate
    dpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (bin_enable[bin]),
      .test_enable (scan_en),
      .gated_clk   (bin_clk[bin])
    );
  end

  // ---------------------------------------------------------------------------
  // Macropixel datapaths
  // ---------------------------------------------------------------------------
  for (genvar pixel = 0; pixel < MACROPIXELS; pixel++) begin : g_pixel
    logic [3:0]      order;
    logic [1:0]      window;
    logic [3:0]      next_order;
    logic [1:0]      next_window;
    logic [3:0]      gate_bin;
    logic [2:0]      visits;
    logic [3:0][3:0] count;
    logic [3:0][3:0] last_count;
    logic [3:0]      flag;
    logic [3:0][3:0] flagged_count;
    logic            saturated;

    dpu_macropixel_context u_context (
      .clk           (clk),
      .rst_n         (rst_n),
      .shot_start    (shot_start),
      .load_enable   (load_enable[pixel]),
      .load_order    (load_data[53:50]),
      .load_window   (load_data[55:54]),
      .load_gate_bin (load_data[59:56]),
      .load_visits   (load_data[62:60]),
      .lookup_write  (lookup_valid && lookup_pixel == PixelBits'(pixel)),
      .lookup_order  (lookup_order),
      .lookup_window (lookup_window),
      .order         (order),
      .window        (window),
      .next_order    (next_order),
      .next_window   (next_window),
      .gate_bin      (gate_bin),
      .visits        (visits)
    );

    dpu_coincidence_filter u_filter (
      .clk           (clk),
      .rst_n         (rst_n),
      .raw_count     (sample[16*pixel +: 16]),
      .shot_start    (shot_start),
      .sample_used   (sample_used),
      .order         (order),
      .window        (window),
      .count         (count),
      .last_count    (last_count),
      .flag          (flag),
      .flagged_count (flagged_count)
    );

    dpu_rate_monitor u_rate (
      .clk            (clk),
      .rst_n          (rst_n),
      .count          (count),
      .gate_bin       (gate_bin),
      .bin            (cycle[7:4]),
      .sample_used    (sample_used),
      .window_restart (window_restart),
      .rate_update    (rate_update),
      .filter_shift   (filter_shift),
      .load_enable    (load_enable[pixel]),
      .load_rate      (load_data[49:32]),
      .rate           (rate[pixel])
    );

    dpu_gate_tracker u_tracker (
      .clk           (clk),
      .rst_n         (rst_n),
      .bin_clk       (bin_clk),
      .flagged_count (flagged_count),
      .bin_index     (bin_index),
      .bin_update    (bin_update),
      .bin_restart   (bin_restart),
      .bin_clear     (bin_clear),
      .gate_bin      (gate_bin),
      .load_enable   (load_enable[pixel]),
      .load_gate_bin (load_data[59:56]),
      .peak          (peak[pixel])
    );

    dpu_moment_accumulator u_accumulator (
      .clk             (clk),
      .rst_n           (rst_n),
      .gate_width      (gate_width),
      .gate_margin     (gate_margin),
      .gate_limit      (gate_limit),
      .gate_bin        (gate_bin),
      .cycle           (cycle),
      .first_shot      (first_shot),
      .last_past_guard (last_past_guard),
      .last_count      (last_count),
      .flag            (flag),
      .flagged_count   (flagged_count),
      .load_enable     (load_enable[pixel]),
      .load_sums       (load_data[31:0]),
      .load_saturated  (load_data[63]),
      .sums_word       (sums_word[pixel]),
      .saturated       (saturated)
    );

    assign settings_word[pixel] = {saturated, visits, gate_bin, next_window, next_order, rate[pixel]};
  end

endmodule
