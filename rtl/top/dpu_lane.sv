// ---------------------------------------------------------------------------
// dpu_lane.sv : row context lane for one partition
// ---------------------------------------------------------------------------

module dpu_lane #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Partition
  input  logic        ctx_row_start,
  input  logic [5:0]  ctx_row_addr,
  input  logic        ctx_store_valid,
  input  logic [63:0] ctx_store_data,
  input  logic [3:0]  ctx_store_peak,
  output logic        ctx_load_valid,
  output logic [63:0] ctx_load_data,

  // Configuration
  input  logic [6:0]  gate_width,
  input  logic [2:0]  visits_per_result,

  // Initializer
  input  logic        init_write,
  input  logic [8:0]  init_address,
  input  logic        init_done,

  // Context access
  input  logic        access_request,
  input  logic        access_write,
  input  logic        access_bank,
  input  logic [5:0]  access_row,
  input  logic [2:0]  access_macropixel,
  input  logic [31:0] access_write_data,
  output logic        access_ack,
  output logic        access_error,
  output logic [31:0] access_read_data,

  // Status
  output logic        row_loaded,
  output logic        depth_drop,

  // Depth link
  input  logic        link_in_valid,
  input  logic [41:0] link_in_data,
  output logic        link_in_take,
  output logic        link_out_valid,
  output logic [41:0] link_out_data,
  input  logic        link_out_take
);

  localparam logic [31:0] SETTINGS_DEFAULT = {1'b0, 3'd0, 4'd8, 2'd1, 4'd2, 18'd0};
  localparam int          BUFFER_STAGES    = 5;

  // ---------------------------------------------------------------------------
  // Swap schedule
  // ---------------------------------------------------------------------------
  // step_q holds the number of the last schedule edge, counted from the edge
  // at which the partition sampled the row marker, and is 0 while idle. The
  // lane sees ctx_row_start between edges 3 and 4.
  logic [4:0] step_q;
  logic       row_loaded_q;
  logic [5:0] loaded_row_q;
  logic [5:0] outgoing_row_q;
  logic       write_back_q;
  logic       bypass_q;
  logic       load_valid_q;
  logic       same_row;

  assign same_row = row_loaded_q & (ctx_row_addr == loaded_row_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_q         <= '0;
      row_loaded_q   <= 1'b0;
      loaded_row_q   <= '0;
      outgoing_row_q <= '0;
      write_back_q   <= 1'b0;
      bypass_q       <= 1'b0;
      load_valid_q   <= 1'b0;
    end else begin
      if (ctx_row_start) begin
        step_q <= 5'd4;
      end else if (step_q == 5'd19) begin
        step_q <= 5'd0;
      end else if (step_q != 5'd0) begin
        step_q <= step_q + 5'd1;
      end

      if (ctx_row_start) begin
        row_loaded_q   <= 1'b1;
        loaded_row_q   <= ctx_row_addr;
        outgoing_row_q <= loaded_row_q;
        write_back_q   <= row_loaded_q;
        bypass_q       <= same_row;
      end

      // Incoming records at edges 6 to 13
      load_valid_q <= (step_q >= 5'd5) & (step_q <= 5'd12);
    end
  end

  // Reads at edges 4 to 11, write-back at edges 12 to 19
  logic       read_step;
  logic       swap_read;
  logic [5:0] read_row;
  logic [2:0] read_index;
  logic       write_step;
  logic       swap_write;
  logic [2:0] write_index;

  assign read_step    = ctx_row_start | ((step_q >= 5'd4) & (step_q <= 5'd10));
  assign swap_read    = read_step & ~(ctx_row_start ? same_row : bypass_q);
  assign read_row     = ctx_row_start ? ctx_row_addr : loaded_row_q;
  assign read_index   = ctx_row_start ? 3'd0 : step_q[2:0] - 3'd3;
  assign write_step   = (step_q >= 5'd11) & (step_q <= 5'd18);
  assign swap_write   = write_step & write_back_q;
  assign write_index  = step_q[2:0] - 3'd3;

  // ---------------------------------------------------------------------------
  // Outgoing records
  // ---------------------------------------------------------------------------
  logic        store_valid_q;
  logic [63:0] store_q;
  logic [3:0]  store_peak_q;
  logic [63:0] processed_q;
  logic [63:0] processed;
  logic        due;
  logic [2:0]  visits;
  logic [2:0]  store_index;
  logic        store_clk;
  logic        processed_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store_valid_q <= 1'b0;
    end else begin
      store_valid_q <= ctx_store_valid;
    end
  end

  dpu_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (ctx_store_valid),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    store_q      <= ctx_store_data;
    store_peak_q <= ctx_store_peak;
  end

  // Result due: VISITS + 1 reaches the visits per result, or a sum saturated
  assign visits = store_q[62:60];
  assign due    = store_q[63] | (visits >= visits_per_result);

  always_comb begin
    if (due) begin
      processed = {1'b0, 3'd0, store_peak_q, store_q[55:32], 32'd0};
    end else begin
      processed = {store_q[63], visits + 3'd1, store_q[59:0]};
    end
  end

  dpu_clock_gate u_processed_gate (
    .clk         (clk),
    .enable      (store_valid_q),
    .test_enable (scan_en),
    .gated_clk   (processed_clk)
  );

  always_ff @(posedge processed_clk) begin
    processed_q <= processed;
  end

  // Write-back buffer
  // With the capture, processed and SRAM data registers it holds the eight
  // records of a row between edges 5 and 19.
  logic [63:0] buffer_q [BUFFER_STAGES];
  logic        buffer_clk;

  dpu_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (step_q != 5'd0),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_q[0] <= processed_q;
    buffer_q[1] <= buffer_q[0];
    buffer_q[2] <= buffer_q[1];
    buffer_q[3] <= buffer_q[2];
    buffer_q[4] <= buffer_q[3];
  end

  // ---------------------------------------------------------------------------
  // Context access
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_SRAM,
    ACCESS_CAPTURE,
    ACCESS_DONE
  } access_state_t;

  access_state_t access_state_q;
  logic          access_seen_q;
  logic          access_ack_q;
  logic          access_error_q;
  logic          access_ready;
  logic          access_refused;
  logic          access_go;

  // A row marker seen in the same cycle goes first
  assign access_ready   = access_seen_q & (access_state_q == ACCESS_IDLE) &
                          (step_q == 5'd0) & ~ctx_row_start;
  assign access_refused = ~init_done | (row_loaded_q & (access_row == loaded_row_q));
  assign access_go      = access_ready & ~access_refused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_seen_q  <= 1'b0;
      access_state_q <= ACCESS_IDLE;
      access_ack_q   <= 1'b0;
      access_error_q <= 1'b0;
    end else begin
      access_seen_q <= access_request;
      access_ack_q  <= 1'b0;
      case (access_state_q)
        ACCESS_IDLE: begin
          if (access_ready & access_refused) begin
            access_state_q <= ACCESS_DONE;
            access_ack_q   <= 1'b1;
            access_error_q <= 1'b1;
          end else if (access_go) begin
            access_state_q <= ACCESS_SRAM;
          end
        end
        ACCESS_SRAM: begin
          access_state_q <= ACCESS_CAPTURE;
        end
        ACCESS_CAPTURE: begin
          access_state_q <= ACCESS_DONE;
          access_ack_q   <= 1'b1;
          access_error_q <= 1'b0;
        end
        ACCESS_DONE: begin
          // The request stays high until the acknowledge has been seen
          if (!access_seen_q) begin
            access_state_q <= ACCESS_IDLE;
          end
        end
        default: begin
          access_state_q <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM ports
  // ---------------------------------------------------------------------------
  logic        port_write;
  logic [8:0]  port_address;
  logic        request_a;
  logic        request_b;
  logic [31:0] write_data_a;
  logic [31:0] write_data_b;
  logic [31:0] read_data_a;
  logic [31:0] read_data_b;

  assign request_a  = init_write | swap_read | swap_write | (access_go & ~access_bank);
  assign request_b  = init_write | swap_read | swap_write | (access_go & access_bank);
  assign port_write = init_write | swap_write | (~swap_read & access_write);

  always_comb begin
    if (init_write) begin
      port_address = init_address;
      write_data_a = 32'd0;
      write_data_b = SETTINGS_DEFAULT;
    end else if (swap_read) begin
      port_address = {read_row, read_index};
      write_data_a = buffer_q[4][31:0];
      write_data_b = buffer_q[4][63:32];
    end else if (swap_write) begin
      port_address = {outgoing_row_q, write_index};
      write_data_a = buffer_q[4][31:0];
      write_data_b = buffer_q[4][63:32];
    end else begin
      port_address = {access_row, access_macropixel};
      write_data_a = access_write_data;
      write_data_b = access_write_data;
    end
  end

  // Bank A, partial sums
  dpu_sram u_bank_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .request    (request_a),
    .write      (port_write),
    .address    (port_address),
    .write_data (write_data_a),
    .read_data  (read_data_a)
  );

  // Bank B, settings
  dpu_sram u_bank_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .request    (request_b),
    .write      (port_write),
    .address    (port_address),
    .write_data (write_data_b),
    .read_data  (read_data_b)
  );

  // ---------------------------------------------------------------------------
  // Partition and register outputs
  // ---------------------------------------------------------------------------
  assign ctx_load_valid   = load_valid_q;
  assign ctx_load_data    = bypass_q ? processed_q : {read_data_b, read_data_a};
  assign access_ack       = access_ack_q;
  assign access_error     = access_error_q;
  assign access_read_data = access_bank ? read_data_b : read_data_a;
  assign row_loaded       = row_loaded_q;

  // ---------------------------------------------------------------------------
  // Ranger and link stage
  // ---------------------------------------------------------------------------
  logic        record_valid;
  logic [41:0] record_data;
  logic        record_take;

  // Outgoing record m sits in store_q while step_q is 5 + m
  assign store_index = step_q[2:0] - 3'd5;

  dpu_ranger #(
    .LANE (LANE)
  ) u_ranger (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .gate_width     (gate_width),
    .due_valid      (store_valid_q & write_back_q & due),
    .due_count      (store_q[8:0]),
    .due_moment     (store_q[23:9]),
    .due_background (store_q[31:24]),
    .due_gate_bin   (store_q[59:56]),
    .due_saturated  (store_q[63]),
    .due_row        (outgoing_row_q),
    .due_macropixel (store_index),
    .due_drop       (depth_drop),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_take    (record_take)
  );

  dpu_depth_link u_link (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .own_valid      (record_valid),
    .own_data       (record_data),
    .own_take       (record_take),
    .upstream_valid (link_in_valid),
    .upstream_data  (link_in_data),
    .upstream_take  (link_in_take),
    .out_valid      (link_out_valid),
    .out_data       (link_out_data),
    .out_take       (link_out_take)
  );

endmodule
