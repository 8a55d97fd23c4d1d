// ---------------------------------------------------------------------------
// dpu_xcheck_tb.sv : top control outputs known after reset
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module dpu_xcheck_tb;

  localparam real CLK_PERIOD  = 9.259;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_NS    = 40.0;

  // Cycles of each output's own clock from the first release of its
  // domain's reset until the check starts. The check then runs at every
  // falling edge to the end, through every later reset.
  localparam int CHECK_DELAY = 0;

  // clk cycles after each reset phase, more than the SRAM initializer needs
  localparam int PHASE_CYCLES = 1200;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------
  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic [47:0]  depth_data;
  logic         depth_valid;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [143:0] wf_out_data;
  logic [8:0]   scan_out;

  dpu_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .fe0_data     (128'd0),
    .fe1_data     (128'd0),
    .fe2_data     (128'd0),
    .fe3_data     (128'd0),
    .fe0_shot     (1'b0),
    .fe1_shot     (1'b0),
    .fe2_shot     (1'b0),
    .fe3_shot     (1'b0),
    .fe0_row      (1'b0),
    .fe1_row      (1'b0),
    .fe2_row      (1'b0),
    .fe3_row      (1'b0),
    .fe0_row_addr (6'd0),
    .fe1_row_addr (6'd0),
    .fe2_row_addr (6'd0),
    .fe3_row_addr (6'd0),
    .depth_data   (depth_data),
    .depth_valid  (depth_valid),
    .depth_ready  (1'b0),
    .paddr        (12'd0),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .pwdata       (32'd0),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .wf_in_data   (144'd0),
    .wf_out_data  (wf_out_data),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  // -------------------------------------------------------------------------
  // Clocks
  // -------------------------------------------------------------------------
  // pclk is offset so that no edge of the two clocks meets a reset edge
  initial begin
    clk = 1'b0;
    #1.3;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #3.7;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // -------------------------------------------------------------------------
  // Checks
  // -------------------------------------------------------------------------
  bit     clk_armed;
  bit     pclk_armed;
  int     clk_samples;
  int     pclk_samples;
  int     errors;
  string  phase;

  task automatic unknown(input string name, input string value);
    errors++;
    if (errors <= 20) begin
      $display("XCHECK FAIL: %s is %s at %t (%s)", name, value, $realtime, phase);
    end
  endtask

  always @(negedge clk) begin
    if (clk_armed) begin
      clk_samples++;
      if ($isunknown(depth_valid)) unknown("depth_valid", $sformatf("%b", depth_valid));
      if ($isunknown(scan_out[7:0])) unknown("scan_out[7:0]", $sformatf("%b", scan_out[7:0]));
    end
  end

  always @(negedge pclk) begin
    if (pclk_armed) begin
      pclk_samples++;
      if ($isunknown(pready)) unknown("pready", $sformatf("%b", pready));
      if ($isunknown(pslverr)) unknown("pslverr", $sformatf("%b", pslverr));
      if ($isunknown(scan_out[8])) unknown("scan_out[8]", $sformatf("%b", scan_out[8]));
    end
  end

  // Data outputs are reported, not judged
  function automatic int unknown_bits(input logic [143:0] value, input int width);
    int count;
    count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

  task automatic report_data();
    $display("xcheck: %s: unknown data bits depth_data %0d/48, prdata %0d/32, wf_out_data %0d/144",
             phase, unknown_bits(144'(depth_data), 48), unknown_bits(144'(prdata), 32),
             unknown_bits(wf_out_data, 144));
  endtask

  // -------------------------------------------------------------------------
  // Reset phases
  // -------------------------------------------------------------------------
  task automatic arm_clk();
    repeat (CHECK_DELAY) @(negedge clk);
    clk_armed = 1'b1;
  endtask

  task automatic arm_pclk();
    repeat (CHECK_DELAY) @(negedge pclk);
    pclk_armed = 1'b1;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    rst_n   = 1'bx;
    presetn = 1'bx;
    errors  = 0;

    // Both resets from X, clk domain released first
    phase = "both from X";
    #50;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    fork
      arm_clk();
    join_none
    #(2 * PCLK_PERIOD + 3.0);
    presetn = 1'b1;
    fork
      arm_pclk();
    join_none
    repeat (PHASE_CYCLES) @(posedge clk);
    report_data();

    // clk domain alone
    phase = "rst_n alone";
    #2.1;
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    repeat (PHASE_CYCLES) @(posedge clk);
    report_data();

    // pclk domain alone
    phase = "presetn alone";
    #2.1;
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    repeat (PHASE_CYCLES) @(posedge clk);
    report_data();

    // Both together, pclk domain released first
    phase = "both, presetn first";
    #2.1;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
    #(3 * CLK_PERIOD);
    rst_n = 1'b1;
    repeat (PHASE_CYCLES) @(posedge clk);
    report_data();

    $display("xcheck: %0d clk and %0d pclk samples checked, check delay %0d cycles",
             clk_samples, pclk_samples, CHECK_DELAY);
    if (clk_samples == 0 || pclk_samples == 0) begin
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
