// ---------------------------------------------------------------------------
// dpu_top_tb.sv : self-checking top-level testbench
// ---------------------------------------------------------------------------

`timescale 1ns / 1ps

// Delays come from the clock period given at run time
// verilator lint_off ZERODLY

module dpu_top_tb;

  // -------------------------------------------------------------------------
  // Program and expectation files
  // -------------------------------------------------------------------------

  localparam int PROGRAM_WORDS = 1 << 18;
  localparam int EXPECT_WORDS  = 1 << 15;
  localparam int COLUMNS       = 32;
  localparam int PARTITIONS    = 4;
  localparam int TABLES        = 16;

  localparam logic [63:0] PROGRAM_MAGIC = 64'h5344_5055_5052_4F47;
  localparam logic [63:0] EXPECT_MAGIC  = 64'h5344_5055_4558_5043;

  localparam logic [7:0] OP_END          = 8'h00;
  localparam logic [7:0] OP_RUN          = 8'h01;
  localparam logic [7:0] OP_MARK         = 8'h02;
  localparam logic [7:0] OP_TABLE        = 8'h03;
  localparam logic [7:0] OP_CLASS        = 8'h04;
  localparam logic [7:0] OP_SEED         = 8'h05;
  localparam logic [7:0] OP_APB          = 8'h06;
  localparam logic [7:0] OP_READY        = 8'h07;
  localparam logic [7:0] OP_DRAIN        = 8'h08;
  localparam logic [7:0] OP_FIGURE_BEGIN = 8'h09;
  localparam logic [7:0] OP_FIGURE_END   = 8'h0A;
  localparam logic [7:0] OP_RESET        = 8'h0B;
  localparam logic [7:0] OP_PHASE        = 8'h0C;
  localparam logic [7:0] OP_APB_IDLE     = 8'h0D;
  localparam logic [7:0] OP_MARKS        = 8'h0E;

  // APB operation flags
  localparam int APB_WRITE       = 0;
  localparam int APB_ERROR       = 1;
  localparam int APB_ERROR_ANY   = 2;
  localparam int APB_IN_RESET    = 3;
  localparam int APB_DROP_COUNT  = 4;
  localparam int APB_AFTER_RESET = 5;

  // Samples of this table are the low nibble of the draw, up to 15
  localparam int RAW_TABLE       = 15;

  // pclk cycles from the release of rst_n until an access may start
  localparam int CLK_RESET_HOLD  = 4;
  localparam int PRESET_HOLD     = 2;
  localparam int APB_TIMEOUT     = 200;

  logic [63:0] program_words [0:PROGRAM_WORDS-1];
  logic [63:0] expect_words  [0:EXPECT_WORDS-1];

  string test_name;
  bit    trace;
  int    error_limit;
  real   clk_period;
  real   pclk_period;
  int    errors;
  longint unsigned program_length;
  longint unsigned cycle_budget;

  // -------------------------------------------------------------------------
  // Design under test
  // -------------------------------------------------------------------------

  logic          clk;
  logic          rst_n;
  logic          pclk;
  logic          presetn;
  logic [127:0]  fe_data [PARTITIONS];
  logic [3:0]    fe_shot;
  logic [3:0]    fe_row;
  logic [5:0]    fe_row_addr [PARTITIONS];
  logic [47:0]   depth_data;
  logic          depth_valid;
  logic          depth_ready;
  logic [11:0]   paddr;
  logic [11:0]   paddr_q;
  logic          psel;
  logic          penable;
  logic          psel_q;
  logic          penable_q;
  logic          pwrite;
  logic          pwrite_q;
  logic [31:0]   pwdata;
  logic [31:0]   pwdata_q;
  logic [31:0]   prdata;
  logic          pready;
  logic          pslverr;
  logic [143:0]  wf_in_data;
  logic [143:0]  wf_out_data;
  logic [8:0]    scan_out;

  dpu_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .fe0_data     (fe_data[0]),
    .fe1_data     (fe_data[1]),
    .fe2_data     (fe_data[2]),
    .fe3_data     (fe_data[3]),
    .fe0_shot     (fe_shot[0]),
    .fe1_shot     (fe_shot[1]),
    .fe2_shot     (fe_shot[2]),
    .fe3_shot     (fe_shot[3]),
    .fe0_row      (fe_row[0]),
    .fe1_row      (fe_row[1]),
    .fe2_row      (fe_row[2]),
    .fe3_row      (fe_row[3]),
    .fe0_row_addr (fe_row_addr[0]),
    .fe1_row_addr (fe_row_addr[1]),
    .fe2_row_addr (fe_row_addr[2]),
    .fe3_row_addr (fe_row_addr[3]),
    .depth_data   (depth_data),
    .depth_valid  (depth_valid),
    .depth_ready  (depth_ready),
    .paddr        (paddr),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .wf_in_data   (wf_in_data),
    .wf_out_data  (wf_out_data),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (9'd0),
    .scan_out     (scan_out)
  );

  // -------------------------------------------------------------------------
  // Failure reporting
  // -------------------------------------------------------------------------

  longint unsigned cycle;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
    if (errors >= error_limit) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $error("bench failed");
      $finish;
    end
  endtask

  function automatic string record_text(input logic [47:0] record);
    return $sformatf("row %0d col %0d depth 0x%04h conf %0d nt %0d sat %0d clamp %0d gate %0d rsv %0d",
                     record[29:24], record[34:30], record[15:0], record[23:16], record[35],
                     record[36], record[37], record[41:38], record[47:42]);
  endfunction

  // -------------------------------------------------------------------------
  // Set-up, clocks and watchdog
  // -------------------------------------------------------------------------

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 9.259;
    pclk_period = 20.0;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("max_errors=%d", error_limit))
      error_limit = 8;

    $readmemh({"tests/cases/", test_name, ".prog.hex"}, program_words);
    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expect_words);
    if (program_words[0] !== PROGRAM_MAGIC || expect_words[0] !== EXPECT_MAGIC) begin
      $display("BENCH FAIL: case %s has no valid program or expectation file", test_name);
      $error("bench failed");
      $finish;
    end
    program_length = 64'(program_words[1][31:0]);
    cycle_budget   = 64'(program_words[1][63:32]);
    $display("bench: case %s, %0d program words, %0d expected records, clk %0.3f ns",
             test_name, program_length, expect_words[1][31:0], clk_period);
  end

  initial begin
    clk = 1'b0;
    #1;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk is offset so that its edges never meet the release of the first reset
  initial begin
    pclk = 1'b0;
    #3.1;
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  initial begin
    #2;
    #((cycle_budget + 64) * clk_period);
    $display("BENCH FAIL: watchdog after %0d cycles", cycle);
    $error("bench failed");
    $finish;
  end

  // -------------------------------------------------------------------------
  // Resets
  // -------------------------------------------------------------------------

  // Both resets start high so that their synchronizers rise, then fall:
  // registers clocked only through a clock gate see their reset solely as
  // a falling edge, which a reset held low from time zero never makes.
  initial begin
    rst_n   = 1'b1;
    presetn = 1'b1;
    #(4.3 * clk_period);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(11.2 * clk_period);
    rst_n   = 1'b1;
    presetn = 1'b1;
  end

  // A reset timed from a clk edge gives its delay and length in thousandths
  // of the clk period, so that its release falls at a known point of a cycle.
  task automatic pulse_reset(input logic [1:0] which, input bit from_clk,
                             input longint unsigned delay_ps, input longint unsigned length_ps);
    real delay_ns;
    real length_ns;
    if (from_clk) begin
      delay_ns  = real'(delay_ps) * clk_period / 1000.0;
      length_ns = real'(length_ps) * clk_period / 1000.0;
    end else begin
      @(posedge pclk);
      delay_ns  = real'(delay_ps) / 1000.0;
      length_ns = real'(length_ps) / 1000.0;
    end
    #(delay_ns);
    if (trace)
      $display("bench: %0t reset %b asserted for %0.3f ns", $realtime, which, length_ns);
    if (which[0])
      rst_n = 1'b0;
    if (which[1])
      presetn = 1'b0;
    #(length_ns);
    if (which[0])
      rst_n = 1'b1;
    if (which[1])
      presetn = 1'b1;
  endtask

  // -------------------------------------------------------------------------
  // Sample generator state
  // -------------------------------------------------------------------------

  logic [16:0] table_entries [TABLES][9];
  logic [31:0] prng_state [PARTITIONS];
  int          shot_cycle [PARTITIONS];
  int          ambient_table [PARTITIONS];
  int          signal_table [PARTITIONS];
  int          signal_position [PARTITIONS];
  int          signal_step [PARTITIONS];
  int          signal_width [PARTITIONS];

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value ^ (value << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  task automatic make_samples(input int partition, output logic [127:0] data);
    logic [31:0] state;
    int          subbin_index;
    int          start;
    int          selected;
    int          count;
    state = prng_state[partition];
    data = '0;
    for (int macropixel = 0; macropixel < 8; macropixel++) begin
      start = signal_position[partition] + macropixel * signal_step[partition];
      for (int subbin = 0; subbin < 4; subbin++) begin
        state = xorshift(state);
        subbin_index = 4 * shot_cycle[partition] + subbin;
        if (subbin_index >= start && subbin_index < start + signal_width[partition])
          selected = signal_table[partition];
        else
          selected = ambient_table[partition];
        count = 0;
        if (selected == RAW_TABLE)
          count = int'(state[3:0]);
        else
          for (int entry = 0; entry < 9; entry++)
            if ({1'b0, state[15:0]} >= table_entries[selected][entry])
              count++;
        data[16 * macropixel + 4 * subbin +: 4] = count[3:0];
      end
    end
    prng_state[partition] = state;
  endtask

  // -------------------------------------------------------------------------
  // Depth stream expectations
  // -------------------------------------------------------------------------

  int          column_offset [COLUMNS];
  int          column_count [COLUMNS];
  int          column_received [COLUMNS];
  int          lost_records;
  int          lost_since_drain;
  int          drop_base;
  longint      figure_decisions;
  longint      figure_cycles;

  initial begin
    #0.5;
    for (int column = 0; column < COLUMNS; column++) begin
      column_offset[column]   = expect_words[2 + column][31:0];
      column_count[column]    = expect_words[2 + column][63:32];
      column_received[column] = 0;
    end
    lost_records     = 0;
    lost_since_drain = 0;
    drop_base        = 0;
    figure_decisions = 0;
    figure_cycles    = 0;
  end

  // -------------------------------------------------------------------------
  // APB engine state (pclk domain)
  // -------------------------------------------------------------------------

  int              apb_queue [$];
  int              apb_queue_resets [$];
  int              reset_events;
  bit              apb_busy;
  bit              apb_access_phase;
  int              apb_pc;
  int              apb_wait;
  bit              apb_reset_strict;
  bit              apb_reset_soft;
  int              apb_reset_edges;
  int              clk_reset_hold;
  int              preset_hold;
  longint unsigned apb_done;

  // -------------------------------------------------------------------------
  // Depth stream monitor
  // -------------------------------------------------------------------------

  logic        held_valid;
  logic [47:0] held_data;

  function automatic logic [63:0] expected_word(input int column, input int index);
    return expect_words[2 + COLUMNS + column_offset[column] + index];
  endfunction

  function automatic logic [47:0] expected_record(input int column, input int index);
    return expect_words[2 + COLUMNS + column_offset[column] + index][47:0];
  endfunction

  task automatic monitor_depth();
    int          column;
    int          index;
    int          skip;
    logic [63:0] expected;
    if (!rst_n) begin
      held_valid = 1'b0;
    end else if ($isunknown(depth_valid)) begin
      fail("depth_valid unknown");
    end else begin
      if (held_valid && !depth_valid)
        fail("depth_valid fell while depth_ready was low");
      if (held_valid && depth_valid && depth_data !== held_data)
        fail($sformatf("depth_data changed while held: %s", record_text(depth_data)));
      held_valid = depth_valid && !depth_ready;
      held_data  = depth_data;
      if (depth_valid && depth_ready) begin
        column = int'(depth_data[34:30]);
        index = column_received[column];
        // a record that the queues may drop is skipped only when a later one arrives
        skip = index;
        while (skip < column_count[column] && depth_data !== expected_record(column, skip)
               && expected_word(column, skip)[49])
          skip++;
        if (skip < column_count[column] && depth_data === expected_record(column, skip)) begin
          lost_records += skip - index;
          index = skip;
        end
        if (index >= column_count[column]) begin
          fail($sformatf("extra record: %s", record_text(depth_data)));
        end else begin
          expected = expected_word(column, index);
          if (depth_data !== expected[47:0])
            fail($sformatf("record %0d of column %0d: got %s, expected %s", index, column,
                           record_text(depth_data), record_text(expected[47:0])));
          else if (expected[48])
            figure_decisions += 4 * longint'(expected[63:50]);
        end
        column_received[column] = index + 1;
      end
    end
  endtask

  // -------------------------------------------------------------------------
  // Sequencer (clk domain)
  // -------------------------------------------------------------------------

  int              pc;
  longint unsigned run_left;
  longint unsigned marks_left;
  logic [5:0]      marks_row;
  bit              program_done;
  int              ready_mode;
  int              ready_probability;
  logic [31:0]     ready_state;
  logic [143:0]    wf_history [3];
  logic [31:0]     wf_state;
  longint unsigned edge_count;
  int              phase;

  task automatic check_drain(input int word_pc);
    logic [63:0] flags;
    int          expected;
    flags = program_words[word_pc];
    for (int column = 0; column < COLUMNS; column++) begin
      expected = int'(program_words[word_pc + 1 + column / 4][16 * (column % 4) +: 16]);
      while (column_received[column] < expected && expected_word(column, column_received[column])[49]) begin
        lost_records++;
        column_received[column]++;
      end
      if (column_received[column] != expected)
        fail($sformatf("phase %0d: column %0d received %0d records, expected %0d by now",
                       phase, column, column_received[column], expected));
    end
    if (lost_records - lost_since_drain < int'(flags[15:8]))
      fail($sformatf("phase %0d: %0d records lost, at least %0d expected with the stream stalled",
                     phase, lost_records - lost_since_drain, flags[15:8]));
    if (lost_records != lost_since_drain)
      $display("bench: phase %0d, %0d records dropped by the queues", phase, lost_records - lost_since_drain);
    lost_since_drain = lost_records;
  endtask

  task automatic final_checks();
    for (int column = 0; column < COLUMNS; column++) begin
      while (column_received[column] < column_count[column]
             && expected_word(column, column_received[column])[49]) begin
        lost_records++;
        column_received[column]++;
      end
      if (column_received[column] != column_count[column])
        fail($sformatf("column %0d received %0d of %0d records", column,
                       column_received[column], column_count[column]));
    end
    if (apb_queue.size() != 0 || apb_busy)
      fail("APB operations still pending at the end");
    if (figure_cycles > 0) begin
      if (figure_decisions % figure_cycles == 0)
        $display("FIGURE subbins_per_cycle %0d", figure_decisions / figure_cycles);
      else
        $display("FIGURE subbins_per_cycle %0.2f", real'(figure_decisions) / real'(figure_cycles));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("bench: %0d APB accesses, %0d records checked, %0d dropped by the queues",
             apb_done, total_received() - lost_records, lost_records);
  endtask

  function automatic int total_received();
    int total;
    total = 0;
    for (int column = 0; column < COLUMNS; column++)
      total += column_received[column];
    return total;
  endfunction

  initial begin
    pc           = 2;
    run_left     = 0;
    marks_left   = 0;
    marks_row    = '0;
    program_done = 1'b0;
    cycle        = 0;
    edge_count   = 0;
    phase        = 0;
    ready_mode   = 0;
    ready_probability = 256;
    ready_state  = 32'h1F2E_3D4C;
    wf_state     = 32'h9E37_79B9;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      prng_state[partition]      = 32'h1 + partition;
      shot_cycle[partition]      = 0;
      ambient_table[partition]   = 0;
      signal_table[partition]    = 0;
      signal_position[partition] = 0;
      signal_step[partition]     = 0;
      signal_width[partition]    = 0;
      fe_data[partition]         = '0;
      fe_row_addr[partition]     = '0;
    end
    for (int index = 0; index < TABLES; index++)
      for (int entry = 0; entry < 9; entry++)
        table_entries[index][entry] = 17'h10000;
    fe_shot     = '0;
    fe_row      = '0;
    depth_ready = 1'b1;
    held_valid  = 1'b0;
    held_data   = '0;
    wf_in_data  = '0;
    for (int index = 0; index < 3; index++)
      wf_history[index] = '0;
  end

  // Front end, depth handshake and waveform bus all change right after a clk edge
  always @(posedge clk) begin
    logic [63:0]  word;
    logic [127:0] data;
    logic [3:0]   shot_mask;
    logic [3:0]   row_mask;
    logic [5:0]   row_addr [PARTITIONS];
    logic [143:0] wf_next;
    bit           consumed;
    int           guard;

    edge_count++;

    // waveform bus: two cycles from input to output
    if (edge_count > 3 && wf_out_data !== wf_history[2])
      fail($sformatf("wf_out_data 0x%036h, expected 0x%036h", wf_out_data, wf_history[2]));
    for (int chunk = 0; chunk < 5; chunk++) begin
      wf_state = xorshift(wf_state);
      wf_next[32 * chunk +: 32] = wf_state;
    end
    wf_history[2] = wf_history[1];
    wf_history[1] = wf_history[0];
    wf_history[0] = wf_next;
    wf_in_data <= wf_next;

    // depth_ready pattern
    ready_state = xorshift(ready_state);
    case (ready_mode)
      0:       depth_ready <= 1'b1;
      1:       depth_ready <= 1'b0;
      default: depth_ready <= (int'(ready_state[7:0]) < ready_probability);
    endcase

    if (edge_count >= 24 && !program_done) begin
      monitor_depth();
      shot_mask = '0;
      row_mask  = '0;
      for (int partition = 0; partition < PARTITIONS; partition++)
        row_addr[partition] = '0;
      consumed = 1'b0;
      guard = 0;
      while (!consumed && !program_done) begin
        guard++;
        if (guard > 100000) begin
          fail("program makes no progress");
          program_done = 1'b1;
        end
        if (run_left > 0) begin
          run_left--;
          consumed = 1'b1;
        end else if (marks_left > 0) begin
          // one marker a cycle, the row address stepping each time
          word = program_words[pc - 1];
          shot_mask = word[3:0];
          row_mask  = word[7:4];
          for (int partition = 0; partition < PARTITIONS; partition++)
            row_addr[partition] = marks_row;
          marks_row = marks_row + word[19:14];
          marks_left--;
          consumed = 1'b1;
        end else begin
          word = program_words[pc];
          case (word[63:56])
            OP_END: begin
              program_done = 1'b1;
            end
            OP_RUN: begin
              run_left = 64'(word[31:0]);
              pc += 1;
            end
            OP_MARK: begin
              shot_mask = word[3:0];
              row_mask  = word[7:4];
              for (int partition = 0; partition < PARTITIONS; partition++)
                row_addr[partition] = word[8 + 6 * partition +: 6];
              pc += 1;
              consumed = 1'b1;
            end
            OP_MARKS: begin
              marks_left = 64'(word[51:20]);
              marks_row  = word[13:8];
              pc += 1;
            end
            OP_TABLE: begin
              for (int entry = 0; entry < 9; entry++)
                table_entries[word[3:0]][entry] = program_words[pc + 1 + entry][16:0];
              pc += 10;
            end
            OP_CLASS: begin
              ambient_table[word[1:0]]   = int'(word[7:4]);
              signal_table[word[1:0]]    = int'(word[11:8]);
              signal_position[word[1:0]] = int'($signed(word[23:12]));
              signal_step[word[1:0]]     = int'($signed(word[35:24]));
              signal_width[word[1:0]]    = int'(word[47:36]);
              pc += 1;
            end
            OP_SEED: begin
              prng_state[word[1:0]] = word[39:8];
              pc += 1;
            end
            OP_APB: begin
              apb_queue.push_back(pc);
              apb_queue_resets.push_back(reset_events);
              pc += 2;
            end
            OP_READY: begin
              ready_mode        = int'(word[1:0]);
              ready_probability = int'(word[15:8]);
              if (word[16])
                ready_probability = 256;
              pc += 1;
            end
            OP_DRAIN: begin
              check_drain(pc);
              pc += 9;
            end
            OP_FIGURE_BEGIN: begin
              $display("FIGURE workload_start_ns %0d", longint'($realtime));
              pc += 1;
            end
            OP_FIGURE_END: begin
              figure_cycles = longint'(word[31:0]);
              $display("FIGURE workload_end_ns %0d", longint'($realtime));
              pc += 1;
            end
            OP_RESET: begin
              fork
                automatic logic [63:0] reset_word = word;
                pulse_reset(reset_word[1:0], reset_word[2], 64'(reset_word[31:8]), 64'(reset_word[55:32]));
              join_none
              pc += 1;
            end
            OP_PHASE: begin
              phase = int'(word[15:0]);
              pc += 1;
            end
            OP_APB_IDLE: begin
              if (apb_queue.size() != 0 || apb_busy)
                fail($sformatf("phase %0d: APB operation not finished in its time", phase));
              pc += 1;
            end
            default: begin
              fail($sformatf("unknown operation 0x%016h at word %0d", word, pc));
              program_done = 1'b1;
            end
          endcase
        end
      end

      if (consumed) begin
        for (int partition = 0; partition < PARTITIONS; partition++) begin
          if (shot_mask[partition])
            shot_cycle[partition] = 0;
          else
            shot_cycle[partition] = (shot_cycle[partition] + 1) % 256;
          make_samples(partition, data);
          fe_data[partition]     <= data;
          fe_row_addr[partition] <= row_addr[partition];
        end
        fe_shot <= shot_mask;
        fe_row  <= row_mask;
        cycle++;
      end else begin
        for (int partition = 0; partition < PARTITIONS; partition++)
          fe_data[partition] <= '0;
        fe_shot <= '0;
        fe_row  <= '0;
      end

      if (program_done) begin
        final_checks();
        if (errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL: %0d errors", errors);
          $error("bench failed");
        end
        $finish;
      end
    end
  end

  // -------------------------------------------------------------------------
  // APB engine
  // -------------------------------------------------------------------------

  initial begin
    apb_busy          = 1'b0;
    apb_access_phase  = 1'b0;
    apb_reset_strict  = 1'b0;
    apb_reset_soft    = 1'b0;
    apb_done          = 0;
    reset_events      = 0;
    clk_reset_hold    = CLK_RESET_HOLD;
    preset_hold       = PRESET_HOLD;
    psel_q            = 1'b0;
    penable_q         = 1'b0;
    pwrite_q          = 1'b0;
    paddr_q           = '0;
    pwdata_q          = '0;
  end

  // An access that rst_n meets only at its last edge may still complete
  always @(negedge rst_n) begin
    reset_events++;
    drop_base = lost_records;
    if (apb_busy)
      apb_reset_soft = 1'b1;
  end

  always @(negedge presetn)
    reset_events++;

  task automatic finish_access();
    logic [63:0] word;
    logic [31:0] mask;
    logic [31:0] expected;
    bit          expect_error;
    string       what;
    word     = program_words[apb_pc];
    mask     = program_words[apb_pc + 1][31:0];
    expected = word[51:20];
    if (word[APB_WRITE])
      what = $sformatf("phase %0d: APB write 0x%03h", phase, word[19:8]);
    else
      what = $sformatf("phase %0d: APB read 0x%03h", phase, word[19:8]);
    if (word[APB_DROP_COUNT])
      expected = 32'(lost_records - drop_base);
    expect_error = word[APB_ERROR];
    if (apb_reset_strict) begin
      if (pslverr !== 1'b1)
        fail($sformatf("%s during a clk-domain reset ended without PSLVERR", what));
    end else if (apb_reset_soft && pslverr === 1'b1) begin
      // at the edges of a clk-domain reset either outcome is allowed
    end else begin
      if (!word[APB_ERROR_ANY] && pslverr !== expect_error)
        fail($sformatf("%s: PSLVERR %b, expected %b", what, pslverr, expect_error));
      if (!word[APB_WRITE] && (pslverr === 1'b0 || expect_error) && ((prdata ^ expected) & mask) !== 32'd0)
        fail($sformatf("%s: read 0x%08h, expected 0x%08h (mask 0x%08h)", what, prdata, expected, mask));
    end
    // a write clears DEPTH_DROP_COUNT
    if (word[APB_WRITE] && word[19:10] == 10'h008 && pslverr === 1'b0)
      drop_base = lost_records;
    if (trace) begin
      if (word[APB_WRITE])
        what = {what, $sformatf(" 0x%08h", word[51:20])};
      if (apb_reset_strict)
        what = {what, " in clk reset"};
      else if (apb_reset_soft)
        what = {what, " at the edge of a clk reset"};
      $display("bench: %0t %s: err %b data 0x%08h", $realtime, what, pslverr, prdata);
    end
    apb_done++;
  endtask

  // The master drops psel and penable as soon as presetn falls
  assign psel    = psel_q & presetn;
  assign penable = penable_q & presetn;

  // Outside its accesses, and in reset, the master parks a write of 0 to
  // CTRL on the other lines. A slave that takes them without psel clears
  // ENABLE, which the later row markers and records show.
  localparam logic [11:0] PARK_ADDR = 12'h004;

  assign paddr  = psel ? paddr_q : PARK_ADDR;
  assign pwrite = psel ? pwrite_q : 1'b1;
  assign pwdata = psel ? pwdata_q : 32'd0;

  always @(posedge pclk) begin
    logic [63:0] word;
    bit          hold_off;
    int          hold_before;
    hold_before = clk_reset_hold;
    if (!rst_n)
      clk_reset_hold = CLK_RESET_HOLD;
    else if (clk_reset_hold > 0)
      clk_reset_hold--;

    if (!presetn) begin
      // the master is reset too: the access in flight is dropped unchecked
      psel_q           <= 1'b0;
      penable_q        <= 1'b0;
      apb_busy          = 1'b0;
      apb_access_phase  = 1'b0;
      preset_hold       = PRESET_HOLD;
    end else begin
      // An access is in the clk-domain reset when rst_n is low at two of its
      // edges before the last, or when its setup phase is sampled before the
      // pclk side sees the release. An acknowledge that crossed just before
      // rst_n fell may still complete, so one such edge, and the last two
      // cycles of the hold after the release, allow either outcome.
      if (apb_busy) begin
        if (!rst_n && !(apb_access_phase && pready === 1'b1))
          apb_reset_edges++;
        if (apb_reset_edges >= 2)
          apb_reset_strict = 1'b1;
        if (!rst_n)
          apb_reset_soft = 1'b1;
        if (!apb_access_phase) begin
          if (hold_before > CLK_RESET_HOLD - 2)
            apb_reset_strict = 1'b1;
          else if (hold_before > 0)
            apb_reset_soft = 1'b1;
        end
      end
      if (preset_hold > 0)
        preset_hold--;

      if (apb_busy) begin
        if (!apb_access_phase) begin
          penable_q       <= 1'b1;
          apb_access_phase = 1'b1;
          apb_wait         = 0;
        end else if (pready === 1'b1) begin
          finish_access();
          psel_q          <= 1'b0;
          penable_q       <= 1'b0;
          apb_busy         = 1'b0;
          apb_access_phase = 1'b0;
        end else begin
          apb_wait++;
          if (apb_wait > APB_TIMEOUT) begin
            fail($sformatf("phase %0d: APB access to 0x%03h never ended", phase, paddr_q));
            psel_q          <= 1'b0;
            penable_q       <= 1'b0;
            apb_busy         = 1'b0;
            apb_access_phase = 1'b0;
          end
        end
      end

      // next access; one that may meet a reset starts at once, others wait for the reset to end
      if (!apb_busy && apb_queue.size() > 0 && preset_hold == 0) begin
        word = program_words[apb_queue[0]];
        hold_off = (clk_reset_hold > 0 || !rst_n) && !word[APB_IN_RESET];
        // an access meant for the first cycle after a reset waits for that reset
        if (word[APB_AFTER_RESET] && apb_queue_resets[0] == reset_events)
          hold_off = 1'b1;
        if (!hold_off) begin
          apb_pc            = apb_queue.pop_front();
          void'(apb_queue_resets.pop_front());
          apb_busy          = 1'b1;
          apb_access_phase  = 1'b0;
          apb_reset_strict  = 1'b0;
          apb_reset_soft    = 1'b0;
          apb_reset_edges   = 0;
          psel_q           <= 1'b1;
          penable_q        <= 1'b0;
          pwrite_q         <= word[APB_WRITE];
          paddr_q          <= word[19:8];
          // a read drives the inverse of its expected data, which only a write may take
          pwdata_q         <= word[APB_WRITE] ? word[51:20] : ~word[51:20];
        end
      end
    end
  end

endmodule
