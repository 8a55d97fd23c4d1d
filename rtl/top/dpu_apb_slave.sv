// ---------------------------------------------------------------------------
// dpu_apb_slave.sv : APB3 slave with request handshake to clk
// ---------------------------------------------------------------------------

module dpu_apb_slave (
  input  logic        pclk,
  input  logic        presetn_sync,
  input  logic        clk_rst_n_view,

  // APB
  input  logic [11:0] paddr,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Handshake to the clk domain
  output logic        hs_req,
  output logic        hs_write,
  output logic [11:2] hs_addr,
  output logic [31:0] hs_wdata,
  input  logic        hs_ack,
  input  logic        hs_err,
  input  logic [31:0] hs_rdata
);

  logic        clk_ready_q;
  logic        ack_sync;
  logic        setup;
  logic        capture;
  logic        req_q;
  logic        hold_q;
  logic        write_q;
  logic [11:2] addr_q;
  logic [31:0] wdata_q;
  logic        ready_q;
  logic        error_q;
  logic [31:0] rdata_q;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------
  dpu_sync u_ack_sync (
    .clk      (pclk),
    .rst_n    (presetn_sync),
    .async_in (hs_ack),
    .sync_out (ack_sync)
  );

  // The reset view falls asynchronously to pclk. One register retimes it so
  // that the state machine never samples that edge directly. It resets to 1
  // to avoid refusing the first access after presetn; a request raised while
  // the clk domain is still in reset ends with PSLVERR one cycle later.
  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      clk_ready_q <= 1'b1;
    end else begin
      clk_ready_q <= clk_rst_n_view;
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------
  assign setup   = psel && !penable;
  assign capture = setup && !req_q && !hold_q;

  // A request is raised only once the previous acknowledge is seen low, so a
  // late acknowledge can never answer it. A transfer that finds it still high
  // waits in hold_q.
  always_ff @(posedge pclk or negedge presetn_sync) begin
    if (!presetn_sync) begin
      req_q   <= 1'b0;
      hold_q  <= 1'b0;
      ready_q <= 1'b0;
      error_q <= 1'b0;
      rdata_q <= '0;
    end else begin
      ready_q <= 1'b0;
      error_q <= 1'b0;
      if (req_q) begin
        if (!clk_ready_q) begin
          req_q   <= 1'b0;
          ready_q <= 1'b1;
          error_q <= 1'b1;
          rdata_q <= '0;
        end else if (ack_sync) begin
          req_q   <= 1'b0;
          ready_q <= 1'b1;
          error_q <= hs_err;
          rdata_q <= hs_rdata;
        end
      end else if (hold_q || setup) begin
        if (!clk_ready_q) begin
          hold_q  <= 1'b0;
          ready_q <= 1'b1;
          error_q <= 1'b1;
          rdata_q <= '0;
        end else if (ack_sync) begin
          hold_q <= 1'b1;
        end else begin
          hold_q <= 1'b0;
          req_q  <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request fields
  // ---------------------------------------------------------------------------
  // Taken in the setup phase and held while the request is high. They have
  // no reset: a presetn that falls after the clk side has seen the request
  // must not change the access that it does.
  always_ff @(posedge pclk) begin
    if (capture) begin
      write_q <= pwrite;
      addr_q  <= paddr[11:2];
      wdata_q <= pwdata;
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  assign hs_req   = req_q;
  assign hs_write = write_q;
  assign hs_addr  = addr_q;
  assign hs_wdata = wdata_q;
  assign pready   = ready_q;
  assign pslverr  = error_q;
  assign prdata   = rdata_q;

endmodule
