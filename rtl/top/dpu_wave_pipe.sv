// ---------------------------------------------------------------------------
// dpu_wave_pipe.sv : two-stage waveform bus pipeline
// ---------------------------------------------------------------------------

module dpu_wave_pipe (
  input  logic         clk,
  input  logic [143:0] wf_in_data,
  output logic [143:0] wf_out_data
);

  // The west stage is placed at the input pins and the east stage at the
  // output pins, 3 mm apart. The packer counts on exactly these two stages.
  logic [143:0] west_stage_q;
  logic [143:0] east_stage_q;

  always_ff @(posedge clk) begin
    west_stage_q <= wf_in_data;
    east_stage_q <= west_stage_q;
  end

  assign wf_out_data = east_stage_q;

endmodule
