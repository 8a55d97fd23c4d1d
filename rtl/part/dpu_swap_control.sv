// ---------------------------------------------------------------------------
// dpu_swap_control.sv : context swap sequencer and record ports
// ---------------------------------------------------------------------------

module dpu_swap_control #(
  parameter int MACROPIXELS = 8
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         row_accept,
  input  logic [5:0]                   row_addr,

  input  logic [MACROPIXELS-1:0][31:0] settings_word,
  input  logic [MACROPIXELS-1:0][31:0] sums_word,
  input  logic [MACROPIXELS-1:0][3:0]  peak,

  input  logic                         ctx_load_valid,
  input  logic [63:0]                  ctx_load_data,

  output logic                         ctx_row_start,
  output logic [5:0]                   ctx_row_addr,
  output logic                         ctx_store_valid,
  output logic [63:0]                  ctx_store_data,
  output logic [3:0]                   ctx_store_peak,

  output logic [MACROPIXELS-1:0]       load_enable,
  output logic [63:0]                  load_data,
  output logic                         loaded,
  output logic                         bin_clear_request
);

  // ---------------------------------------------------------------------------
  // Swap start
  // ---------------------------------------------------------------------------
  // The swap starts a cycle after the accepted marker, so that the flags of
  // the last sample before it, formed a cycle late, reach the records.
  logic       accept_q;
  logic [5:0] accept_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept_q      <= 1'b0;
      accept_addr_q <= 6'd0;
    end else begin
      accept_q <= row_accept;
      if (row_accept) begin
        accept_addr_q <= row_addr;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  // Bit j is set in the cycle after edge 3 + j of the swap. Bits 0 to 7 select
  // the outgoing records and bits 4 to 11 the incoming ones.
  localparam int Steps = MACROPIXELS + 4;

  logic [Steps-1:0] step_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q <= '0;
    end else begin
      step_q <= {step_q[Steps-2:0], accept_q};
    end
  end

  // ---------------------------------------------------------------------------
  // Row start
  // ---------------------------------------------------------------------------
  logic       row_start_q;
  logic [5:0] row_addr_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_start_q <= 1'b0;
      row_addr_q  <= 6'd0;
    end else begin
      row_start_q <= accept_q;
      if (accept_q) begin
        row_addr_q <= accept_addr_q;
      end
    end
  end

  assign ctx_row_start = row_start_q;
  assign ctx_row_addr  = row_addr_q;

  // ---------------------------------------------------------------------------
  // Outgoing records
  // ---------------------------------------------------------------------------
  logic [63:0] record;
  logic [3:0]  record_peak;

  always_comb begin
    record      = '0;
    record_peak = '0;
    for (int pixel = 0; pixel < MACROPIXELS; pixel++) begin
      if (step_q[pixel]) begin
        record      = record | {settings_word[pixel], sums_word[pixel]};
        record_peak = record_peak | peak[pixel];
      end
    end
  end

  logic        store_valid_q;
  logic [63:0] store_data_q;
  logic [3:0]  store_peak_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid_q <= 1'b0;
      store_data_q  <= '0;
      store_peak_q  <= '0;
    end else begin
      store_valid_q <= |step_q[MACROPIXELS-1:0];
      store_data_q  <= record;
      store_peak_q  <= record_peak;
    end
  end

  assign ctx_store_valid = store_valid_q;
  assign ctx_store_data  = store_data_q;
  assign ctx_store_peak  = store_peak_q;

  // ---------------------------------------------------------------------------
  // Incoming records
  // ---------------------------------------------------------------------------
  logic        load_valid_q;
  logic [63:0] load_data_q;
  logic        loaded_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid_q <= 1'b0;
    end else begin
      load_valid_q <= ctx_load_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_data_q <= ctx_load_data;
  end

  assign load_enable = load_valid_q ? step_q[Steps-1:4] : '0;
  assign load_data   = load_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded_q <= 1'b0;
    end else if (load_valid_q && step_q[Steps-1]) begin
      loaded_q <= 1'b1;
    end
  end

  assign loaded = loaded_q;

  // Tracker bins are cleared after the last used sample of the old row
  assign bin_clear_request = step_q[0];

endmodule
