// ---------------------------------------------------------------------------
// dpu_scan_tb.sv : shift of every scan chain in a netlist
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module dpu_scan_tb;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  MAX_CHAINS   = 9;

  // Pattern: a walking one with growing gaps, then an eight-bit chain
  // number between two markers, then 0110 repeated. Every chain shifts the
  // longest chain's length plus MARGIN bits, so even the longest compares
  // all three parts.
  localparam int WALK_BITS = 64;
  localparam int CODE_BITS = 16;
  localparam int MARGIN    = 128;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------
  // Both clock ports take one 25 MHz clock in shift mode
  logic                  shift_clk;
  logic [MAX_CHAINS-1:0] scan_in;
  logic [MAX_CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  dpu_top dut (
    .clk          (shift_clk),
    .rst_n        (1'b1),
    .pclk         (shift_clk),
    .presetn      (1'b1),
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
    .depth_data   (),
    .depth_valid  (),
    .depth_ready  (1'b0),
    .paddr        (12'd0),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .pwdata       (32'd0),
    .prdata       (),
    .pready       (),
    .pslverr      (),
    .wf_in_data   (144'd0),
    .wf_out_data  (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in[8:0]),
    .scan_out     (scan_out[8:0])
  );
`else
  assign scan_out[8] = 1'b0;

  dpu_part dut (
    .clk                (shift_clk),
    .rst_n              (1'b1),
    .fe_data            (128'd0),
    .fe_shot            (1'b0),
    .fe_row             (1'b0),
    .fe_row_addr        (6'd0),
    .cfg_valid          (1'b0),
    .cfg_addr           (4'd0),
    .cfg_data           (32'd0),
    .ctx_load_valid     (1'b0),
    .ctx_load_data      (64'd0),
    .ctx_row_start      (),
    .ctx_row_addr       (),
    .ctx_store_valid    (),
    .ctx_store_data     (),
    .ctx_store_peak     (),
    .status_row_ignored (),
    .status_shot_error  (),
    .scan_en            (1'b1),
    .test_mode          (1'b1),
    .scan_in            (scan_in[7:0]),
    .scan_out           (scan_out[7:0])
  );
`endif

  initial begin
    shift_clk = 1'b0;
    forever #(SHIFT_PERIOD / 2.0) shift_clk = ~shift_clk;
  end

  // -------------------------------------------------------------------------
  // Chains from the netlist
  // -------------------------------------------------------------------------
  int chains;
  int out_bit [MAX_CHAINS];
  int length  [MAX_CHAINS];
  int invert  [MAX_CHAINS];
  int shifts;

  function automatic int argument(input string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $display("SCAN FAIL: plusarg +%s is missing", name);
      $error("scan bench set-up");
      $finish;
    end
    return value;
  endfunction

  // -------------------------------------------------------------------------
  // Pattern
  // -------------------------------------------------------------------------
  function automatic logic pattern_bit(input int chain, input int index);
    int gap_start;
    int gap;
    if (index < WALK_BITS) begin
      gap_start = 0;
      gap = 1;
      while (gap_start < index) begin
        gap_start += gap;
        gap++;
      end
      return logic'(gap_start == index);
    end
    if (index < WALK_BITS + CODE_BITS) begin
      index -= WALK_BITS;
      if (index < 4 || index >= 12) return logic'(index == 1 || index == 2 || index == 13 || index == 14);
      return logic'((chain >> (index - 4)) & 1);
    end
    return logic'(((index + chain) % 4) == 1 || ((index + chain) % 4) == 2);
  endfunction

  // -------------------------------------------------------------------------
  // Shift
  // -------------------------------------------------------------------------
  // Each chain's scan input changes at the falling edge, after its output
  // has been sampled. The sample at falling edge k shows the chain after
  // rising edge k - 1, so bit k - length when the chain is whole.
  logic samples [MAX_CHAINS][$];
  int   errors;

  initial begin
    int longest;
    $timeformat(-9, 1, " ns", 0);
    scan_in = '0;
    errors  = 0;

    chains = argument("chains");
    if (chains < 1 || chains > MAX_CHAINS) begin
      $display("SCAN FAIL: %0d chains, this bench takes 1 to %0d", chains, MAX_CHAINS);
      $error("scan bench set-up");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < chains; chain++) begin
      out_bit[chain] = argument($sformatf("in%0d_out", chain));
      length[chain]  = argument($sformatf("in%0d_length", chain));
      invert[chain]  = argument($sformatf("in%0d_invert", chain));
      if (length[chain] < 1) begin
        $display("SCAN FAIL: chain %0d has no flop", chain);
        errors++;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    shifts = longest + MARGIN;
    $display("scan: %0d chains, longest %0d flops, %0d shifts at %0.1f ns",
             chains, longest, shifts, SHIFT_PERIOD);

    for (int edge_index = 0; edge_index <= shifts; edge_index++) begin
      @(negedge shift_clk);
      if (edge_index > 0) begin
        for (int chain = 0; chain < chains; chain++) begin
          samples[chain].push_back(scan_out[out_bit[chain]]);
        end
      end
      for (int chain = 0; chain < chains; chain++) begin
        scan_in[chain] = pattern_bit(chain, edge_index);
      end
    end

    // ---------------------------------------------------------------------
    // Comparison
    // ---------------------------------------------------------------------
    for (int chain = 0; chain < chains; chain++) begin
      int mismatches;
      int compared;
      int first_bad;
      int measured;
      mismatches = 0;
      compared   = 0;
      first_bad  = -1;
      for (int sample = length[chain]; sample <= shifts; sample++) begin
        logic expected;
        expected = pattern_bit(chain, sample - length[chain]) ^ logic'(invert[chain]);
        compared++;
        if (samples[chain][sample - 1] !== expected) begin
          mismatches++;
          if (first_bad < 0) first_bad = sample;
        end
      end

      if (mismatches == 0 && compared >= MARGIN) begin
        $display("scan: chain %0d to scan_out[%0d]: %0d flops, %0d bits compared, no mismatch",
                 chain, out_bit[chain], length[chain], compared);
        continue;
      end

      // Delay at which the output does match, if any
      measured = -1;
      for (int delay = 1; delay <= shifts - MARGIN / 2 && measured < 0; delay++) begin
        bit same;
        same = 1'b1;
        for (int sample = delay; sample <= shifts && same; sample++) begin
          if (samples[chain][sample - 1] !== (pattern_bit(chain, sample - delay) ^ logic'(invert[chain]))) begin
            same = 1'b0;
          end
        end
        if (same) measured = delay;
      end
      errors++;
      $display("SCAN FAIL: chain %0d to scan_out[%0d]: %0d of %0d bits wrong, first at shift %0d (saw %b); netlist length %0d, %s",
               chain, out_bit[chain], mismatches, compared, first_bad,
               samples[chain][first_bad - 1], length[chain],
               measured < 0 ? "no delay matches" : $sformatf("the output matches a delay of %0d", measured));
    end

    if (errors != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", errors, chains);
      $error("scan shift failed");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
