// ---------------------------------------------------------------------------
// first_access_tb.sv : first APB access after each reset
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

module dpu_first_access_tb;

  // Clock edges fall on whole picoseconds, so that every edge time is exact
  localparam longint CLK_PS             = 9259;
  localparam longint CLK_HIGH_PS        = 4629;
  localparam longint CLK_START_PS       = 1000;
  localparam longint PCLK_PS            = 20000;
  localparam longint PCLK_START_PS      = 3100;

  // Reset pulses and the phase grid of their release
  localparam longint RESET_PS           = 60000;
  localparam int     CLK_PHASES         = 9;
  localparam int     PCLK_PHASES        = 10;
  localparam longint PHASE_TOLERANCE_PS = 250;
  localparam int     APB_TIMEOUT        = 100;

  localparam logic [11:0] CTRL_ADDR       = 12'h004;
  localparam logic [11:0] STATUS_ADDR     = 12'h008;
  localparam logic [11:0] GATE_WIDTH_ADDR = 12'h00C;

  localparam logic [31:0] INIT_DONE = 32'h1;
  localparam logic [31:0] DRAINED   = 32'h2;

  // A gate width other than the reset value of 95
  localparam logic [31:0] GATE_WIDTH_PROBE = 32'd70;

  // Reset kinds. The last two release presetn one pclk cycle before or
  // after rst_n.
  localparam int CLK_RESET   = 0;
  localparam int PCLK_RESET  = 1;
  localparam int BOTH_RESET  = 2;
  localparam int PRESET_LEAD = 3;
  localparam int PRESET_LAG  = 4;
  localparam int KINDS       = 5;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------
  logic         clk;
  logic         pclk;
  logic         rst_n;
  logic         presetn;
  logic [11:0]  paddr;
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
    #(CLK_START_PS / 1000.0);
    forever begin
      clk = 1'b1;
      #(CLK_HIGH_PS / 1000.0);
      clk = 1'b0;
      #((CLK_PS - CLK_HIGH_PS) / 1000.0);
    end
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_START_PS / 1000.0);
    forever begin
      pclk = 1'b1;
      #(PCLK_PS / 2000.0);
      pclk = 1'b0;
      #(PCLK_PS / 2000.0);
    end
  end

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  // First edge strictly after time_ps
  function automatic longint clk_edge_after(input longint time_ps);
    return CLK_START_PS + ((time_ps - CLK_START_PS) / CLK_PS + 1) * CLK_PS;
  endfunction

  function automatic longint pclk_edge_after(input longint time_ps);
    return PCLK_START_PS + ((time_ps - PCLK_START_PS) / PCLK_PS + 1) * PCLK_PS;
  endfunction

  // A release time after earliest_ps whose next clk edge follows it by
  // clk_phase_ps and next pclk edge by pclk_phase_ps
  function automatic longint release_time(input longint earliest_ps, input longint clk_phase_ps,
                                          input longint pclk_phase_ps);
    longint candidate;
    longint edge_ps;
    edge_ps = pclk_edge_after(earliest_ps + pclk_phase_ps);
    for (int step = 0; step < 4000; step++) begin
      candidate = edge_ps - pclk_phase_ps;
      if (clk_edge_after(candidate) - candidate >= clk_phase_ps - PHASE_TOLERANCE_PS &&
          clk_edge_after(candidate) - candidate <= clk_phase_ps + PHASE_TOLERANCE_PS)
        return candidate;
      edge_ps += PCLK_PS;
    end
    return -1;
  endfunction

  // -------------------------------------------------------------------------
  // Failures
  // -------------------------------------------------------------------------
  int errors;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("first_access: FAIL %0t: %s", $realtime, message);
  endtask

  // -------------------------------------------------------------------------
  // Edge counters
  // -------------------------------------------------------------------------
  // Counted from the release of the reset under test: clk edge 1 is the first
  // rising edge of clk after it, pclk edge 1 the first rising edge of pclk.
  longint clk_edges;
  longint clk_edges_at_release;
  int     taken_edge;
  int     drained_edge;
  logic   drained_last;

  initial begin
    clk_edges            = 0;
    clk_edges_at_release = 0;
    taken_edge           = -1;
    drained_edge         = -1;
    drained_last         = 1'b0;
  end

  always @(posedge clk) begin
    clk_edges = clk_edges + 1;
    if (dut.u_regs.start === 1'b1 && taken_edge < 0)
      taken_edge = int'(clk_edges - clk_edges_at_release);
  end

  always @(negedge clk) begin
    if (drained_last !== 1'b1 && dut.u_regs.drained_q === 1'b1 && drained_edge < 0)
      drained_edge = int'(clk_edges - clk_edges_at_release);
    drained_last = dut.u_regs.drained_q;
  end

  // -------------------------------------------------------------------------
  // APB master
  // -------------------------------------------------------------------------
  // Signals change 1 ns after a pclk edge. The setup phase of an access
  // started after pclk edge k is sampled at edge k + 1.
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] data,
                            output logic error, output logic [31:0] read_data, output logic ended);
    int waited;
    error     = 1'b1;
    read_data = '0;
    ended     = 1'b0;
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = addr;
    pwdata  = data;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    waited  = 0;
    while (waited < APB_TIMEOUT) begin
      @(posedge pclk);
      if (pready === 1'b1) begin
        error     = pslverr;
        read_data = prdata;
        ended     = 1'b1;
        break;
      end
      waited++;
    end
    #1;
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] data);
    logic        error;
    logic [31:0] read_data;
    logic        ended;
    @(posedge pclk);
    apb_access(1'b1, addr, data, error, read_data, ended);
    if (!ended || error !== 1'b0)
      fail($sformatf("write of 0x%08h to 0x%03h failed", data, addr));
  endtask

  // -------------------------------------------------------------------------
  // One reset and the access after it
  // -------------------------------------------------------------------------
  // The reset of the given kind is released at release_ps. The read's setup
  // phase is sampled at pclk edge setup_edge after the release.
  task automatic trial(input int kind, input longint release_ps, input int setup_edge, input logic write,
                       output logic error, output logic [31:0] read_data, output int taken,
                       output int drained);
    longint assert_ps;
    longint edge_ps;
    logic   ended;

    assert_ps = release_ps - RESET_PS;
    edge_ps   = pclk_edge_after(release_ps) + (setup_edge - 2) * PCLK_PS;
    fork
      begin
        #((assert_ps - now_ps()) / 1000.0);
        if (kind != PCLK_RESET)
          rst_n = 1'b0;
        if (kind != CLK_RESET)
          presetn = 1'b0;
        if (kind == PRESET_LEAD) begin
          #((release_ps - PCLK_PS - assert_ps) / 1000.0);
          presetn = 1'b1;
          #(PCLK_PS / 1000.0);
        end else begin
          #((release_ps - assert_ps) / 1000.0);
        end
        clk_edges_at_release = clk_edges;
        taken_edge           = -1;
        drained_edge         = -1;
        rst_n = 1'b1;
        if (kind == PRESET_LAG)
          #(PCLK_PS / 1000.0);
        presetn = 1'b1;
      end
      begin
        // Started after pclk edge setup_edge - 1, which lies in the reset
        // for the first edge
        #((edge_ps - now_ps()) / 1000.0);
        if (write)
          apb_access(1'b1, GATE_WIDTH_ADDR, GATE_WIDTH_PROBE, error, read_data, ended);
        else
          apb_access(1'b0, STATUS_ADDR, 32'd0, error, read_data, ended);
        if (!ended)
          fail($sformatf("access with its setup phase at pclk edge %0d never ended", setup_edge));
      end
    join

    // Until DRAINED has risen and the initializer has gone on
    repeat (20) @(posedge clk);
    taken   = taken_edge;
    drained = drained_edge;
  endtask

  // -------------------------------------------------------------------------
  // Sweeps
  // -------------------------------------------------------------------------
  // Results by kind and setup edge
  int done_count    [KINDS][6];
  int refused_count [KINDS][6];
  int refused_taken [KINDS][6];
  int drained_reads [KINDS][6];
  int taken_least   [KINDS][6];
  int taken_most    [KINDS][6];
  int drained_least [KINDS];
  int drained_most  [KINDS];

  function automatic string kind_name(input int kind);
    case (kind)
      CLK_RESET:   return "rst_n";
      PCLK_RESET:  return "presetn";
      BOTH_RESET:  return "both";
      PRESET_LEAD: return "presetn a cycle before rst_n";
      default:     return "presetn a cycle after rst_n";
    endcase
  endfunction

  task automatic sweep(input int kind, input int setup_edge, input logic enable_before);
    logic        error;
    logic [31:0] read_data;
    logic [31:0] expected;
    int          taken;
    int          drained;
    longint      release_ps;
    longint      clk_phase_ps;
    longint      pclk_phase_ps;

    for (int clk_phase = 0; clk_phase < CLK_PHASES; clk_phase++) begin
      for (int pclk_phase = 0; pclk_phase < PCLK_PHASES; pclk_phase++) begin
        clk_phase_ps  = 500 + clk_phase * (CLK_PS - 1000) / (CLK_PHASES - 1);
        pclk_phase_ps = 500 + pclk_phase * (PCLK_PS - 1000) / (PCLK_PHASES - 1);

        if (kind == PCLK_RESET) begin
          apb_write(CTRL_ADDR, {31'd0, enable_before});
          repeat (20) @(posedge clk);
        end
        release_ps = release_time(now_ps() + RESET_PS + 2 * PCLK_PS, clk_phase_ps, pclk_phase_ps);
        if (release_ps < 0) begin
          fail("no release time for the phase grid");
          return;
        end
        trial(kind, release_ps, setup_edge, 1'b0, error, read_data, taken, drained);

        // Outcome the interface document gives
        if (kind == PCLK_RESET)
          expected = INIT_DONE | (enable_before ? 32'd0 : DRAINED);
        else
          expected = DRAINED;
        if ((kind == CLK_RESET || kind == PRESET_LEAD) && setup_edge <= 3) begin
          if (error !== 1'b1 || read_data !== 32'd0)
            fail($sformatf("%s, setup at pclk edge %0d, phases %0d/%0d ps: PSLVERR %b, read 0x%08h, expected PSLVERR",
                           kind_name(kind), setup_edge, clk_phase_ps, pclk_phase_ps, error, read_data));
        end else if (kind == BOTH_RESET && setup_edge == 3) begin
          // Taken before DRAINED rises at the earliest, so either value
          if (error !== 1'b0 || (read_data & ~DRAINED) !== 32'd0 || read_data[1] !== (taken >= drained))
            fail($sformatf("%s, setup at pclk edge %0d, phases %0d/%0d ps: PSLVERR %b, read 0x%08h, taken at edge %0d, DRAINED at %0d",
                           kind_name(kind), setup_edge, clk_phase_ps, pclk_phase_ps, error, read_data, taken, drained));
        end else if (error !== 1'b0 || read_data !== expected) begin
          fail($sformatf("%s, setup at pclk edge %0d, phases %0d/%0d ps: PSLVERR %b, read 0x%08h, expected 0x%08h",
                         kind_name(kind), setup_edge, clk_phase_ps, pclk_phase_ps, error, read_data, expected));
        end

        // DRAINED after a clk reset
        if (kind != PCLK_RESET) begin
          if (drained < drained_least[kind])
            drained_least[kind] = drained;
          if (drained > drained_most[kind])
            drained_most[kind] = drained;
        end

        if (error === 1'b0) begin
          done_count[kind][setup_edge]++;
          if (read_data[1] === 1'b1)
            drained_reads[kind][setup_edge]++;
          if (taken < taken_least[kind][setup_edge])
            taken_least[kind][setup_edge] = taken;
          if (taken > taken_most[kind][setup_edge])
            taken_most[kind][setup_edge] = taken;
        end else begin
          refused_count[kind][setup_edge]++;
          if (taken >= 0)
            refused_taken[kind][setup_edge]++;
        end
      end
    end
  endtask

  // A write refused at pclk edge 2 after rst_n, with presetn released a
  // cycle earlier, still reaches the register file
  int write_refused;
  int write_done;

  task automatic sweep_write();
    logic        error;
    logic [31:0] read_data;
    int          taken;
    int          drained;
    longint      release_ps;
    write_refused = 0;
    write_done    = 0;
    for (int clk_phase = 0; clk_phase < CLK_PHASES; clk_phase++) begin
      for (int pclk_phase = 0; pclk_phase < PCLK_PHASES; pclk_phase++) begin
        release_ps = release_time(now_ps() + RESET_PS + 2 * PCLK_PS,
                                  500 + clk_phase * (CLK_PS - 1000) / (CLK_PHASES - 1),
                                  500 + pclk_phase * (PCLK_PS - 1000) / (PCLK_PHASES - 1));
        trial(PRESET_LEAD, release_ps, 2, 1'b1, error, read_data, taken, drained);
        if (error === 1'b1)
          write_refused++;
        if ({25'd0, dut.u_regs.gate_width_q} === GATE_WIDTH_PROBE)
          write_done++;
      end
    end
    $display("first_access: presetn a cycle before rst_n, write at pclk edge 2: %0d refused, %0d written",
             write_refused, write_done);
    if (write_refused != CLK_PHASES * PCLK_PHASES || write_done != CLK_PHASES * PCLK_PHASES)
      fail("a write at pclk edge 2 with presetn a cycle early is not both refused and written");
  endtask

  task automatic report(input int kind, input int setup_edge);
    if (done_count[kind][setup_edge] > 0)
      $display("first_access: %-7s setup at pclk edge %0d: %0d done, %0d refused, DRAINED 1 in %0d, taken at clk edge %0d to %0d",
               kind_name(kind), setup_edge, done_count[kind][setup_edge], refused_count[kind][setup_edge],
               drained_reads[kind][setup_edge], taken_least[kind][setup_edge], taken_most[kind][setup_edge]);
    else
      $display("first_access: %-7s setup at pclk edge %0d: %0d done, %0d refused, %0d of them taken by the register file",
               kind_name(kind), setup_edge, done_count[kind][setup_edge], refused_count[kind][setup_edge],
               refused_taken[kind][setup_edge]);
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    errors  = 0;
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
    for (int kind = 0; kind < KINDS; kind++) begin
      drained_least[kind] = 1000;
      drained_most[kind]  = -1;
      for (int setup_edge = 0; setup_edge < 6; setup_edge++) begin
        done_count[kind][setup_edge]    = 0;
        refused_count[kind][setup_edge] = 0;
        refused_taken[kind][setup_edge] = 0;
        drained_reads[kind][setup_edge] = 0;
        taken_least[kind][setup_edge]   = 1000;
        taken_most[kind][setup_edge]    = -1;
      end
    end

    // Both domains out of reset
    rst_n   = 1'b0;
    presetn = 1'b0;
    #100.3;
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (40) @(posedge clk);

    for (int setup_edge = 1; setup_edge <= 5; setup_edge++)
      sweep(CLK_RESET, setup_edge, 1'b0);
    for (int setup_edge = 3; setup_edge <= 5; setup_edge++)
      sweep(BOTH_RESET, setup_edge, 1'b0);
    for (int setup_edge = 2; setup_edge <= 4; setup_edge++)
      sweep(PRESET_LEAD, setup_edge, 1'b0);
    sweep(PRESET_LAG, 4, 1'b0);
    sweep_write();

    // presetn alone leaves DRAINED as the clk domain holds it
    wait (dut.u_regs.init_done_q === 1'b1);
    sweep(PCLK_RESET, 3, 1'b0);
    sweep(PCLK_RESET, 3, 1'b1);

    for (int setup_edge = 1; setup_edge <= 5; setup_edge++)
      report(CLK_RESET, setup_edge);
    for (int setup_edge = 3; setup_edge <= 5; setup_edge++)
      report(BOTH_RESET, setup_edge);
    for (int setup_edge = 2; setup_edge <= 4; setup_edge++)
      report(PRESET_LEAD, setup_edge);
    report(PRESET_LAG, 4);
    report(PCLK_RESET, 3);

    // Figures that the interface document states
    for (int kind = 0; kind < KINDS; kind++) begin
      if (kind == PCLK_RESET)
        continue;
      $display("first_access: DRAINED rises at clk edge %0d to %0d after %s",
               drained_least[kind], drained_most[kind], kind_name(kind));
      if (drained_least[kind] != 9 || drained_most[kind] != 9)
        fail($sformatf("DRAINED does not rise at clk edge 9 after every reset of kind %s", kind_name(kind)));
    end
    if (taken_least[CLK_RESET][4] != 9)
      fail($sformatf("the first read done after rst_n alone is taken at clk edge %0d at the earliest, not 9",
                     taken_least[CLK_RESET][4]));
    if (taken_least[BOTH_RESET][3] != 7)
      fail($sformatf("the first read after both resets is taken at clk edge %0d at the earliest, not 7",
                     taken_least[BOTH_RESET][3]));
    if (drained_reads[BOTH_RESET][3] == done_count[BOTH_RESET][3] || drained_reads[BOTH_RESET][3] == 0)
      fail("the first read after both resets did not read DRAINED both ways across the phases");

    if (errors != 0) begin
      $display("first_access: %0d failures", errors);
      $error("first access after a reset differs from the interface document");
      $display("FIRST_ACCESS FAIL");
    end else begin
      $display("FIRST_ACCESS PASS");
    end
    $finish;
  end

endmodule
