// ---------------------------------------------------------------------------
// dpu_ranger.sv : centroid ranger with due-record queue
// ---------------------------------------------------------------------------

module dpu_ranger #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [6:0]  gate_width,

  // Due records from the lane
  input  logic        due_valid,
  input  logic [8:0]  due_count,
  input  logic [14:0] due_moment,
  input  logic [7:0]  due_background,
  input  logic [3:0]  due_gate_bin,
  input  logic        due_saturated,
  input  logic [5:0]  due_row,
  input  logic [2:0]  due_macropixel,
  output logic        due_drop,

  // Depth record to the link, reserved bits left off
  output logic        record_valid,
  output logic [41:0] record_data,
  input  logic        record_take
);

  localparam int          ENTRY_WIDTH      = 46;
  localparam int          QUEUE_DEPTH      = 8;
  localparam logic [6:0]  GATE_WIDTH_RESET = 7'd95;
  localparam logic [12:0] HALF_WIDTH_RESET = 13'd4560;

  typedef enum logic [2:0] {
    IDLE,
    MULTIPLY,
    SUBTRACT_LOW,
    SUBTRACT_HIGH,
    SETUP,
    DIVIDE,
    SELECT,
    FINISH
  } state_t;

  state_t                   state_q;
  logic [3:0]               step_q;
  logic [2:0]               write_pointer_q;
  logic [2:0]               read_pointer_q;
  logic [3:0]               queue_count_q;
  logic                     drop_q;
  logic [6:0]               gate_width_q;
  logic [6:0]               record_width_q;
  logic [12:0]              half_width_q;
  logic [12:0]              half_product;
  logic                     push;
  logic                     pop;
  logic [ENTRY_WIDTH-1:0]   push_entry;
  logic [ENTRY_WIDTH-1:0]   queue_entry [QUEUE_DEPTH];
  logic [ENTRY_WIDTH-1:0]   head;

  // ---------------------------------------------------------------------------
  // Due-record queue
  // ---------------------------------------------------------------------------
  assign push       = due_valid & ~queue_count_q[3];
  assign pop        = (state_q == IDLE) & (queue_count_q != 4'd0);
  assign push_entry = {due_row, due_macropixel, due_saturated, due_gate_bin,
                       due_background, due_moment, due_count};

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : gen_queue
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry_q;

    dpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer_q == entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign queue_entry[entry] = entry_q;
  end

  assign head = queue_entry[read_pointer_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      queue_count_q   <= '0;
      drop_q          <= 1'b0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 3'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 3'd1;
      end
      if (push & ~pop) begin
        queue_count_q <= queue_count_q + 4'd1;
      end else if (pop & ~push) begin
        queue_count_q <= queue_count_q - 4'd1;
      end
      drop_q <= due_valid & queue_count_q[3];
    end
  end

  assign due_drop = drop_q;

  // ---------------------------------------------------------------------------
  // Gate width
  // ---------------------------------------------------------------------------
  // A local copy, then Wg - 1 and H = Wg (Wg - 1) / 2 side by side a stage
  // later. The product has a cycle of its own, and a record takes both
  // values from the second stage, so they always belong to one width.
  assign half_product = 13'(((15'(gate_width_q) + 15'd1) * 15'(gate_width_q)) >> 1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_width_q   <= GATE_WIDTH_RESET;
      record_width_q <= GATE_WIDTH_RESET;
      half_width_q   <= HALF_WIDTH_RESET;
    end else begin
      gate_width_q   <= gate_width;
      record_width_q <= gate_width_q;
      half_width_q   <= half_product;
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  logic multiply_last;
  logic divide_last;
  logic record_free;
  logic record_valid_q;

  assign multiply_last = (step_q == 4'd9);
  assign divide_last   = (step_q == 4'd12);
  assign record_free   = ~record_valid_q | record_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      step_q  <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          step_q <= '0;
          if (pop) begin
            state_q <= MULTIPLY;
          end
        end
        MULTIPLY: begin
          step_q <= multiply_last ? 4'd0 : step_q + 4'd1;
          if (multiply_last) begin
            state_q <= SUBTRACT_LOW;
          end
        end
        SUBTRACT_LOW: begin
          state_q <= SUBTRACT_HIGH;
        end
        SUBTRACT_HIGH: begin
          state_q <= SETUP;
        end
        SETUP: begin
          state_q <= DIVIDE;
        end
        DIVIDE: begin
          step_q <= divide_last ? 4'd0 : step_q + 4'd1;
          if (divide_last) begin
            state_q <= SELECT;
          end
        end
        SELECT: begin
          state_q <= FINISH;
        end
        FINISH: begin
          if (record_free) begin
            state_q <= IDLE;
          end
        end
        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Record fields
  // ---------------------------------------------------------------------------
  logic [8:0]  count_q;
  logic [14:0] moment_q;
  logic [7:0]  background_q;
  logic [3:0]  gate_bin_q;
  logic        saturated_q;
  logic [5:0]  row_q;
  logic [2:0]  macropixel_q;
  logic [7:0]  width_q;
  logic [12:0] half_q;
  logic        field_clk;
  logic        work_clk;

  dpu_clock_gate u_field_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    row_q        <= head[45:40];
    macropixel_q <= head[39:37];
    saturated_q  <= head[36];
    gate_bin_q   <= head[35:32];
    background_q <= head[31:24];
    moment_q     <= head[23:9];
    count_q      <= head[8:0];
    width_q      <= {1'b0, record_width_q} + 8'd1;
    half_q       <= half_width_q;
  end

  // Arithmetic registers run only while a record is in work
  dpu_clock_gate u_work_gate (
    .clk         (clk),
    .enable      (pop | (state_q != IDLE)),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  // ---------------------------------------------------------------------------
  // Products, shift and add from the bottom bit
  // ---------------------------------------------------------------------------
  // Each register starts with its 10-bit multiplier in the low bits and
  // ends, after 10 steps, with the product, so an adder is only as wide as
  // its multiplicand.
  //   moment_outside     : M O
  //   count_outside      : C O
  //   background_half    : BG H
  //   background_width   : BG Wg
  logic [24:0] moment_outside_q;
  logic [18:0] count_outside_q;
  logic [22:0] background_half_q;
  logic [17:0] background_width_q;
  logic [15:0] moment_sum;
  logic [9:0]  count_sum;
  logic [13:0] background_half_sum;
  logic [8:0]  background_width_sum;
  logic [9:0]  outside;

  // O is 1024 - Wg for gate bin 0 and 960 - Wg otherwise, because the
  // background leaves out the guard span and only the gate of bin 0 holds it
  assign outside = (head[35:32] == 4'd0) ? 10'd1023 - {3'd0, record_width_q}
                                         : 10'd959 - {3'd0, record_width_q};

  assign moment_sum           = {1'b0, moment_outside_q[24:10]} +
                                (moment_outside_q[0] ? {1'b0, moment_q} : 16'd0);
  assign count_sum            = {1'b0, count_outside_q[18:10]} +
                                (count_outside_q[0] ? {1'b0, count_q} : 10'd0);
  assign background_half_sum  = {1'b0, background_half_q[22:10]} +
                                (background_half_q[0] ? {1'b0, half_q} : 14'd0);
  assign background_width_sum = {1'b0, background_width_q[17:10]} +
                                (background_width_q[0] ? {1'b0, background_q} : 9'd0);

  always_ff @(posedge work_clk) begin
    if (pop) begin
      moment_outside_q   <= {15'd0, outside};
      count_outside_q    <= {9'd0, outside};
      background_half_q  <= {13'd0, 2'd0, head[31:24]};
      background_width_q <= {8'd0, 2'd0, {1'b0, record_width_q} + 8'd1};
    end else if (state_q == MULTIPLY) begin
      moment_outside_q   <= {moment_sum, moment_outside_q[9:1]};
      count_outside_q    <= {count_sum, count_outside_q[9:1]};
      background_half_q  <= {background_half_sum, background_half_q[9:1]};
      background_width_q <= {background_width_sum, background_width_q[9:1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Denominator and numerator
  // ---------------------------------------------------------------------------
  // den = C O - 16 BG Wg and num = M O - 16 BG H, each in two halves with the
  // borrow kept between the cycles.
  logic signed [20:0] denominator_q;
  logic signed [26:0] numerator_q;
  logic               denominator_borrow_q;
  logic               numerator_borrow_q;
  logic [20:0]        denominator_minuend;
  logic [20:0]        denominator_subtrahend;
  logic [26:0]        numerator_minuend;
  logic [26:0]        numerator_subtrahend;
  logic [10:0]        denominator_low;
  logic [13:0]        numerator_low;

  assign denominator_minuend    = {2'd0, count_outside_q};
  assign denominator_subtrahend = {background_width_q[16:0], 4'd0};
  assign numerator_minuend      = {2'd0, moment_outside_q};
  assign numerator_subtrahend   = {background_half_q, 4'd0};
  assign denominator_low        = {1'b0, denominator_minuend[9:0]} - {1'b0, denominator_subtrahend[9:0]};
  assign numerator_low          = {1'b0, numerator_minuend[12:0]} - {1'b0, numerator_subtrahend[12:0]};

  always_ff @(posedge work_clk) begin
    if (state_q == SUBTRACT_LOW) begin
      denominator_q[9:0]   <= denominator_low[9:0];
      denominator_borrow_q <= denominator_low[10];
      numerator_q[12:0]    <= numerator_low[12:0];
      numerator_borrow_q   <= numerator_low[13];
    end
    if (state_q == SUBTRACT_HIGH) begin
      denominator_q[20:10] <= denominator_minuend[20:10] - denominator_subtrahend[20:10] -
                              {10'd0, denominator_borrow_q};
      numerator_q[26:13]   <= numerator_minuend[26:13] - numerator_subtrahend[26:13] -
                              {13'd0, numerator_borrow_q};
    end
  end

  // ---------------------------------------------------------------------------
  // Division, 64 num / den
  // ---------------------------------------------------------------------------
  // The division starts from num / 128, which is below den unless the
  // centroid lies beyond 128 sub-bins, so 13 steps give the whole quotient.
  logic        no_target_q;
  logic        clamp_low_q;
  logic        overflow_q;
  logic [9:0]  gate_start_q;
  logic [9:0]  gate_start;
  logic [18:0] remainder_q;
  logic [12:0] quotient_q;
  logic [19:0] shifted;
  logic [20:0] difference;
  logic        quotient_bit;

  assign shifted      = {remainder_q, quotient_q[12]};
  assign difference   = {1'b0, shifted} - {2'b00, denominator_q[18:0]};
  assign quotient_bit = ~difference[20];

  // Gate start: the first two bins and the last keep the gate inside the
  // shot and out of the guard span
  always_comb begin
    case (gate_bin_q)
      4'd0: begin
        gate_start = 10'd0;
      end
      4'd1: begin
        gate_start = 10'd64;
      end
      4'd15: begin
        // 1024 - Wg in ten bits
        gate_start = 10'd0 - {2'd0, width_q};
      end
      default: begin
        gate_start = {gate_bin_q, 6'd32} - {3'd0, width_q[7:1]};
      end
    endcase
  end

  always_ff @(posedge work_clk) begin
    if (state_q == SETUP) begin
      no_target_q  <= denominator_q[20] | (denominator_q == '0);
      clamp_low_q  <= numerator_q[26];
      overflow_q   <= ({2'b0, numerator_q[25:7]} >= denominator_q[20:0]);
      gate_start_q <= gate_start;
      remainder_q  <= numerator_q[25:7];
      quotient_q   <= {numerator_q[6:0], 6'd0};
    end else if (state_q == DIVIDE) begin
      remainder_q <= quotient_bit ? difference[18:0] : shifted[18:0];
      quotient_q  <= {quotient_q[11:0], quotient_bit};
    end
  end

  // ---------------------------------------------------------------------------
  // Clamp and depth
  // ---------------------------------------------------------------------------
  logic [12:0] offset_q;
  logic        clamped_q;
  logic        clamp_high;
  logic [13:0] offset_limit;

  assign offset_limit = {width_q, 6'd0};
  assign clamp_high   = overflow_q | ({1'b0, quotient_q} >= offset_limit);

  always_ff @(posedge work_clk) begin
    if (state_q == SELECT) begin
      clamped_q <= ~no_target_q & (clamp_low_q | clamp_high);
      if (no_target_q | clamp_low_q) begin
        offset_q <= '0;
      end else if (clamp_high) begin
        offset_q <= offset_limit[12:0] - 13'd1;
      end else begin
        offset_q <= quotient_q;
      end
    end
  end

  logic [15:0] depth;
  logic [7:0]  confidence;

  assign depth      = {gate_start_q, 6'd0} + {3'd0, offset_q};
  assign confidence = no_target_q ? 8'd0 :
                      denominator_q[18] ? 8'd255 : denominator_q[17:10];

  // ---------------------------------------------------------------------------
  // Output record
  // ---------------------------------------------------------------------------
  logic [41:0] record_q;
  logic        record_load;
  logic        record_clk;

  assign record_load = (state_q == FINISH) & record_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
    end else if (record_load) begin
      record_valid_q <= 1'b1;
    end else if (record_take) begin
      record_valid_q <= 1'b0;
    end
  end

  dpu_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_q <= {gate_bin_q, clamped_q, saturated_q, no_target_q,
                 LANE, macropixel_q, row_q, confidence, depth};
  end

  assign record_valid = record_valid_q;
  assign record_data  = record_q;

endmodule
