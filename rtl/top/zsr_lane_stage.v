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

  // Kept, because synthesis would otherwise merge the op registers of all
  // four stages into one set, which then drives lane 3 from beside the
  // sequencer, 800 um away.
  (* keep *)
  always @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
      op_code <= 1'b0;
      op_tb_index <= 4'd0;
      done_valid <= 1'b0;
      done_code <= 1'b0;
    end else begin
      op_valid <= op_valid_in;
      op_code <= op_code_in;
      op_tb_index <= op_tb_index_in;
      done_valid <= done_valid_in;
      done_code <= done_code_in;
    end
  end

endmodule
