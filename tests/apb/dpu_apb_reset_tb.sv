// ---------------------------------------------------------------------------
// dpu_apb_reset_tb.sv : APB request fields across a pclk-domain reset
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module dpu_apb_reset_tb;

  localparam real CLK_PERIOD  = 9.259;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_NS    = 40.0;

  // The fall of presetn moves by STEP_NS from point to point. The first
  // point is a quarter step after the setup edge, so no fall or release
  // ever meets a pclk edge.
  localparam real STEP_NS     = 0.5;
  localparam int  APB_TIMEOUT = 200;

  // CTX_ADDR lives in the register file alone
  localparam logic [11:0] CTX_ADDR   = 12'h024;
  localparam logic [31:0] FIELD_MASK = 32'h0000_0FFF;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------
  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic [11:0]  paddr;
  logic         psel_q;
  logic         penable_q;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic [47:0]  depth_data;
  logic         depth_valid;
  logic [143:0] wf_out_data;
  logic [8:0]   scan_out;

  // The master is reset with the slave and drops the transfer at once
  assign psel    = psel_q & presetn;
  assign penable = penable_q & presetn;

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
    .depth_ready  (1'b1),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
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
  // Failures
  // -------------------------------------------------------------------------
  int    errors;
  int    point;
  real   fall_offset;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("apb_reset: FAIL point %0d (fall %0.2f ns after setup), %0t: %s",
               point, fall_offset, $realtime, message);
    end
  endtask

  // -------------------------------------------------------------------------
  // Requests taken by the clk side
  // -------------------------------------------------------------------------
  // The fields that the master drove in its last setup phase
  logic        master_write;
  logic [11:2] master_addr;
  logic [31:0] master_wdata;

  // The clk side takes a request on u_regs.start. The bench samples the
  // strobe and the handshake fields at the same edge, as the register file
  // does, and judges them half a cycle later.
  logic        taken_q;
  logic        taken_write_q;
  logic [11:2] taken_addr_q;
  logic [31:0] taken_wdata_q;
  logic        taken_in_reset_q;
  int          taken_count;
  int          taken_writes;
  int          taken_in_reset;

  always @(posedge clk) begin
    taken_q          <= dut.u_regs.start;
    taken_write_q    <= dut.u_regs.hs_write;
    taken_addr_q     <= dut.u_regs.hs_addr;
    taken_wdata_q    <= dut.u_regs.hs_wdata;
    taken_in_reset_q <= !presetn;
  end

  always @(negedge clk) begin
    if (taken_q === 1'b1) begin
      taken_count++;
      if (taken_in_reset_q)
        taken_in_reset++;
      if (taken_write_q !== master_write || taken_addr_q !== master_addr || taken_wdata_q !== master_wdata) begin
        fail($sformatf("clk side took %s 0x%03h data 0x%08h, master drove %s 0x%03h data 0x%08h",
                       taken_write_q ? "write" : "read", {taken_addr_q, 2'b00}, taken_wdata_q,
                       master_write ? "write" : "read", {master_addr, 2'b00}, master_wdata));
      end else if (master_write) begin
        taken_writes++;
      end
    end else if (taken_q !== 1'b0 && point >= 0) begin
      fail("request strobe unknown");
    end
  end

  // -------------------------------------------------------------------------
  // APB master
  // -------------------------------------------------------------------------
  // Starts just after a pclk edge. ended is clear when presetn cut the
  // transfer short.
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            output bit ended, output logic error, output logic [31:0] read_data);
    int waited;
    ended     = 1'b0;
    error     = 1'b0;
    read_data = '0;
    psel_q       <= 1'b1;
    penable_q    <= 1'b0;
    pwrite       <= write;
    paddr        <= addr;
    pwdata       <= data;
    master_write  = write;
    master_addr   = addr[11:2];
    master_wdata  = data;

    @(posedge pclk);
    if (!presetn) begin
      psel_q    <= 1'b0;
      penable_q <= 1'b0;
      return;
    end
    penable_q <= 1'b1;

    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        psel_q    <= 1'b0;
        penable_q <= 1'b0;
        return;
      end
      if (pready === 1'b1) begin
        ended     = 1'b1;
        error     = pslverr;
        read_data = prdata;
        psel_q    <= 1'b0;
        penable_q <= 1'b0;
        return;
      end
      waited++;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("access to 0x%03h never ended", addr));
        psel_q    <= 1'b0;
        penable_q <= 1'b0;
        return;
      end
    end
  endtask

  // Write and read back outside any reset
  task automatic set_register(input logic [31:0] value);
    bit          ended;
    logic        error;
    logic [31:0] read_data;
    apb_access(1'b1, CTX_ADDR, value, ended, error, read_data);
    if (!ended || error !== 1'b0)
      fail("set-up write failed");
    @(posedge pclk);
    apb_access(1'b0, CTX_ADDR, 32'h0, ended, error, read_data);
    if (!ended || error !== 1'b0 || read_data !== (value & FIELD_MASK))
      fail($sformatf("set-up read gave 0x%08h, error %b", read_data, error));
    @(posedge pclk);
  endtask

  // -------------------------------------------------------------------------
  // Reset sweep
  // -------------------------------------------------------------------------
  task automatic pulse_presetn(input real delay_ns);
    #(delay_ns);
    presetn = 1'b0;
    #(RESET_NS);
    presetn = 1'b1;
  endtask

  int transfer_cycles;
  int points_ended;
  int points_cut;
  int points_done_unacknowledged;

  initial begin
    bit          ended;
    bit          write_ended;
    logic        error;
    logic [31:0] read_data;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] expected;
    int          writes_before;
    real         sweep_end;
    real         setup_time;

    $timeformat(-9, 2, " ns", 0);
    errors       = 0;
    point        = -1;
    fall_offset  = 0.0;
    taken_count  = 0;
    taken_writes = 0;
    taken_in_reset = 0;
    points_ended = 0;
    points_cut   = 0;
    points_done_unacknowledged = 0;
    psel_q       = 1'b0;
    penable_q    = 1'b0;
    pwrite       = 1'b0;
    paddr        = '0;
    pwdata       = '0;
    master_write = 1'b0;
    master_addr  = '0;
    master_wdata = '0;

    // Both domains out of reset
    rst_n   = 1'b1;
    presetn = 1'b1;
    #20;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(RESET_NS + 2.1);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);

    // Length of an undisturbed write, from its setup edge to pready
    set_register(32'h0000_0123);
    setup_time = $realtime;
    apb_access(1'b1, CTX_ADDR, 32'h0000_0456, ended, error, read_data);
    transfer_cycles = int'(($realtime - setup_time) / PCLK_PERIOD + 0.5);
    if (!ended || error !== 1'b0)
      fail("undisturbed write failed");
    @(posedge pclk);
    sweep_end = real'(transfer_cycles + 1) * PCLK_PERIOD;
    $display("apb_reset: a write takes %0d pclk cycles, presetn falls from %0.2f to %0.2f ns after its setup edge in steps of %0.2f ns",
             transfer_cycles, STEP_NS / 2.0, sweep_end, STEP_NS);

    point = 0;
    for (fall_offset = STEP_NS / 2.0; fall_offset <= sweep_end; fall_offset += STEP_NS) begin
      // Values differ at every point, so a stale one is never taken for a new one
      old_value = {20'd0, 12'(point * 37 + 5)};
      new_value = old_value ^ 32'h0000_0A5A;
      set_register(old_value);

      // The write under test and presetn, started at the same pclk edge
      writes_before = taken_writes;
      fork
        pulse_presetn(fall_offset);
      join_none
      apb_access(1'b1, CTX_ADDR, new_value, write_ended, error, read_data);
      if (write_ended) begin
        points_ended++;
        if (error !== 1'b0)
          fail("write ended with PSLVERR");
      end else begin
        points_cut++;
      end
      wait fork;

      // First access that the spec allows after the release
      repeat (2) @(posedge pclk);
      apb_access(1'b0, CTX_ADDR, 32'h0, ended, error, read_data);
      if (!ended || error !== 1'b0) begin
        fail($sformatf("read after the reset ended %0b with error %b", ended, error));
      end else begin
        // The register holds the write exactly when the clk side took it
        expected = (taken_writes != writes_before) ? new_value : old_value;
        if (read_data !== expected)
          fail($sformatf("CTX_ADDR reads 0x%03h, old 0x%03h, written 0x%03h, write %s",
                         read_data, old_value, new_value,
                         (taken_writes != writes_before) ? "taken" : "not taken"));
        if (dut.u_regs.ctx_addr_q !== expected[11:0])
          fail($sformatf("ctx_addr_q holds 0x%03h", dut.u_regs.ctx_addr_q));
        if (taken_writes != writes_before && !write_ended)
          points_done_unacknowledged++;
      end
      @(posedge pclk);
      point++;
    end

    $display("apb_reset: %0d points, %0d writes ended before the reset, %0d cut short",
             point, points_ended, points_cut);
    $display("apb_reset: %0d requests taken, %0d of them in the cycle after presetn fell, %0d writes done without acknowledge",
             taken_count, taken_in_reset, points_done_unacknowledged);
    if (taken_in_reset == 0) begin
      fail("no point made the clk side take a request after presetn fell");
    end
    if (points_ended == 0 || points_cut == 0) begin
      fail("the sweep did not cover both sides of the transfer");
    end
    if (errors != 0) begin
      $display("apb_reset: %0d failures", errors);
      $error("APB request changed by a pclk-domain reset");
      $display("APB_RESET FAIL");
    end else begin
      $display("APB_RESET PASS");
    end
    $finish;
  end

endmodule
