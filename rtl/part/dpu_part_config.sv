// ---------------------------------------------------------------------------
// dpu_part_config.sv : partition copy of the configuration registers
// ---------------------------------------------------------------------------

module dpu_part_config (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cfg_valid,
  input  logic [3:0]       cfg_addr,
  input  logic [31:0]      cfg_data,
  output logic [7:1][11:0] threshold,
  output logic [7:0][3:0]  table_order,
  output logic [7:0][1:0]  table_window,
  output logic [6:0]       gate_width,
  output logic [2:0]       filter_shift,
  output logic             run_enable
);

  localparam logic [3:0] AddrGateWidth   = 4'd8;
  localparam logic [3:0] AddrFilterShift = 4'd9;
  localparam logic [3:0] AddrControl     = 4'd10;

  logic [6:0] gate_width_q;
  logic [2:0] filter_shift_q;
  logic       run_enable_q;

  assign gate_width   = gate_width_q;
  assign filter_shift = filter_shift_q;
  assign run_enable   = run_enable_q;

  // ---------------------------------------------------------------------------
  // Input registers
  // ---------------------------------------------------------------------------
  // Only the bits that some entry uses are taken from cfg_data.
  logic        valid_q;
  logic [3:0]  addr_q;
  logic [5:0]  data_high_q;
  logic [11:0] data_low_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    addr_q      <= cfg_addr;
    data_high_q <= cfg_data[21:16];
    data_low_q  <= cfg_data[11:0];
  end

  // ---------------------------------------------------------------------------
  // Breakpoint table
  // ---------------------------------------------------------------------------
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic       entry_clk;
    logic [3:0] order_q;
    logic [1:0] window_q;

    dpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_q && addr_q == 4'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        order_q  <= 4'd2;
        window_q <= 2'd1;
      end else begin
        order_q  <= data_high_q[3:0];
        window_q <= data_high_q[5:4];
      end
    end

    assign table_order[entry]  = order_q;
    assign table_window[entry] = window_q;

    // BP0's threshold is never compared, so it is not kept
    if (entry > 0) begin : g_threshold
      logic [11:0] threshold_q;

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          threshold_q <= 12'd4095;
        end else begin
          threshold_q <= data_low_q;
        end
      end

      assign threshold[entry] = threshold_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Gate width and filter shift
  // ---------------------------------------------------------------------------
  logic gate_width_clk;
  logic filter_shift_clk;

  dpu_clock_gate u_gate_width_gate (
    .clk         (clk),
    .enable      (valid_q && addr_q == AddrGateWidth),
    .test_enable (scan_en),
    .gated_clk   (gate_width_clk)
  );

  dpu_clock_gate u_filter_shift_gate (
    .clk         (clk),
    .enable      (valid_q && addr_q == AddrFilterShift),
    .test_enable (scan_en),
    .gated_clk   (filter_shift_clk)
  );

  always_ff @(posedge gate_width_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_width_q <= 7'd95;
    end else begin
      gate_width_q <= data_low_q[6:0];
    end
  end

  always_ff @(posedge filter_shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_shift_q <= 3'd3;
    end else begin
      filter_shift_q <= data_low_q[2:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Run enable
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_enable_q <= 1'b0;
    end else if (valid_q && addr_q == AddrControl) begin
      run_enable_q <= data_low_q[0];
    end
  end

endmodule
