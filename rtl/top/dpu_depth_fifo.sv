// ---------------------------------------------------------------------------
// dpu_depth_fifo.sv : depth record FIFO and stream output
// ---------------------------------------------------------------------------

module dpu_depth_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Records from the link
  input  logic        in_valid,
  input  logic [41:0] in_data,
  output logic        in_take,

  // Depth stream
  output logic        depth_valid,
  output logic [47:0] depth_data,
  input  logic        depth_ready
);

  localparam int DEPTH = 32;

  logic [4:0]  write_pointer_q;
  logic [4:0]  read_pointer_q;
  logic [5:0]  count_q;
  logic        valid_q;
  logic [41:0] data_q;
  logic        push;
  logic        pop;
  logic        data_clk;
  logic [41:0] entry_data [DEPTH];

  assign push = in_valid & ~count_q[5];
  assign pop  = (count_q != 6'd0) & (~valid_q | depth_ready);

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic        entry_clk;
    logic [41:0] entry_q;

    dpu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer_q == entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= in_data;
    end

    assign entry_data[entry] = entry_q;
  end

  // ---------------------------------------------------------------------------
  // Pointers and count
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      count_q         <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 5'd1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 5'd1;
      end
      if (push & ~pop) begin
        count_q <= count_q + 6'd1;
      end else if (pop & ~push) begin
        count_q <= count_q - 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else if (pop) begin
      valid_q <= 1'b1;
    end else if (depth_ready) begin
      valid_q <= 1'b0;
    end
  end

  dpu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= entry_data[read_pointer_q];
  end

  assign in_take     = push;
  assign depth_valid = valid_q;
  assign depth_data  = {6'd0, data_q};

endmodule
