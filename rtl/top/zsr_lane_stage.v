module zsr_lane_stage (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       op_valid_in,
  input  wire       op_code_in,
  input  wire [3:0] op_tb_index_in,
  output reg        op_valid,
  output reg        op_code,
  output reg  [3:0] op_tb_index,
  input  wire       done_valid_in,
  input  wire       done_code_in,
  output reg        done_valid,
  output reg        done_code
);

  // One register stage for the ops and two for the completions. A lane
  // stands up to 800 um from the sequencer. The op stage drives only the
  // lane, so it stands between the sequencer's op registers and the lane
  // (x = 541 um for lane 3 in top-cts-8) and each wire crosses about half
  // the distance. A single done stage left lane 3's done path 66 ps short
  // at global route wherever it stood, since the sequencer's counters
  // follow it (top-cts-8, top-cts-10); the second done stage stands on
  // the sequencer's side. Every stage is kept, because synthesis would
  // otherwise merge the registers of all four lanes into one set beside
  // the sequencer.
  (* keep *) reg done_valid_mid;
  (* keep *) reg done_code_mid;

  (* keep *)
  always @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_code <= 1'b0;
      op_tb_index <= 4'd0;
      done_valid_mid <= 1'b0;
      done_code_mid <= 1'b0;
      done_valid <= 1'b0;
      done_code <= 1'b0;
    end else begin
      op_valid <= op_valid_in;
      op_code <= op_code_in;
      op_tb_index <= op_tb_index_in;
      done_valid_mid <= done_valid_in;
      done_code_mid <= done_code_in;
      done_valid <= done_valid_mid;
      done_code <= done_code_mid;
    end
  end

endmodule
