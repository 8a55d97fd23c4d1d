// ---------------------------------------------------------------------------
// dpu_part_xcheck_tb.sv : partition control outputs known after reset
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module dpu_part_xcheck_tb;

  localparam real CLK_PERIOD = 9.259;
  localparam real RESET_NS   = 40.0;

  // clk cycles from the first release of rst_n until the check starts. The
  // check then runs at every falling edge to the end, through the second
  // reset.
  localparam int CHECK_DELAY = 0;

  // Each phase covers two idle shot lengths
  localparam int PHASE_CYCLES = 600;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------
  logic        clk;
  logic        rst_n;
  logic        ctx_row_start;
  logic [5:0]  ctx_row_addr;
  logic        ctx_store_valid;
  logic [63:0] ctx_store_data;
  logic [3:0]  ctx_store_peak;
  logic        status_row_ignored;
  logic        status_shot_error;
  logic [7:0]  scan_out;

  dpu_part dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .fe_data            (128'd0),
    .fe_shot            (1'b0),
    .fe_row             (1'b0),
    .fe_row_addr        (6'd0),
    .cfg_valid          (1'b0),
    .cfg_addr           (4'd0),
    .cfg_data           (32'd0),
    .ctx_load_valid     (1'b0),
    .ctx_load_data      (64'd0),
    .ctx_row_start      (ctx_row_start),
    .ctx_row_addr       (ctx_row_addr),
    .ctx_store_valid    (ctx_store_valid),
    .ctx_store_data     (ctx_store_data),
    .ctx_store_peak     (ctx_store_peak),
    .status_row_ignored (status_row_ignored),
    .status_shot_error  (status_shot_error),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (8'd0),
    .scan_out           (scan_out)
  );

  initial begin
    clk = 1'b0;
    #1.3;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
  bit    armed;
  int    samples;
  int    errors;
  string phase;

  task automatic unknown(input string name, input string value);
    errors++;
    if (errors <= 20) begin
      $display("XCHECK FAIL: %s is %s at %t (%s)", name, value, $realtime, phase);
    end
  endtask

  always @(negedge clk) begin
    if (armed) begin
      samples++;
      if ($isunknown(ctx_row_start)) unknown("ctx_row_start", $sformatf("%b", ctx_row_start));
      if ($isunknown(ctx_store_valid)) unknown("ctx_store_valid", $sformatf("%b", ctx_store_valid));
      if ($isunknown(status_row_ignored)) unknown("status_row_ignored", $sformatf("%b", status_row_ignored));
      if ($isunknown(status_shot_error)) unknown("status_shot_error", $sformatf("%b", status_shot_error));
    end
  end

  // Data outputs are reported, not judged
  function automatic int unknown_bits(input logic [63:0] value, input int width);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

  task automatic report_data();
    $display("xcheck: %s: unknown data bits ctx_row_addr %0d/6, ctx_store_data %0d/64, ctx_store_peak %0d/4",
             phase, unknown_bits(64'(ctx_row_addr), 6), unknown_bits(ctx_store_data, 64),
             unknown_bits(64'(ctx_store_peak), 4));
  endtask

  // -------------------------------------------------------------------------
  // Reset phases
  // -------------------------------------------------------------------------
  initial begin
    $timeformat(-9, 1, " ns", 0);
    rst_n  = 1'bx;
    errors = 0;

    phase = "rst_n from X";
    #50;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (CHECK_DELAY) @(negedge clk);
    armed = 1'b1;
    repeat (PHASE_CYCLES) @(posedge clk);
    report_data();

    phase = "second rst_n";
    #2.1;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (PHASE_CYCLES) @(posedge clk);
    report_data();

    $display("xcheck: %0d clk samples checked, check delay %0d cycles", samples, CHECK_DELAY);
    if (samples == 0) begin
      $display("XCHECK FAIL: no samples were checked");
      errors++;
    end
    if (errors != 0) begin
      $display("XCHECK FAIL: %0d unknown output samples", errors);
      $error("unknown control output after reset");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
