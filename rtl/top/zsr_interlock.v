module zsr_interlock #(
  parameter SLOTS = 64
) (
  input  wire                clk,
  input  wire                rst_n,
  output reg                 rs_ready,
  input  wire                rs_issue_valid,
  input  wire [6:0]          rs_issue_slot,
  input  wire                rs_retire_valid,
  input  wire [6:0]          rs_retire_slot,
  output wire [SLOTS*12-1:0] counts,
  output wire [SLOTS-1:0]    zeros,
  output wire                check_valid,
  output wire [6:0]          check_slot,
  output reg                 error_retire_zero,
  output reg                 error_issue_max,
  output reg                 error_slot_range
);

  reg       issue_valid;
  reg [6:0] issue_slot;
  reg       retire_valid;
  reg [6:0] retire_slot;

  // event input registers
  always @(posedge clk) begin
    if (!rst_n) begin
      rs_ready <= 1'b0;
      issue_valid <= 1'b0;
      retire_valid <= 1'b0;
    end else begin
      rs_ready <= 1'b1;
      issue_valid <= rs_issue_valid & rs_ready;
      retire_valid <= rs_retire_valid & rs_ready;
    end
  end

  always @(posedge clk) begin
    issue_slot <= rs_issue_slot;
    retire_slot <= rs_retire_slot;
  end

  // one counter per slot
  wire [SLOTS-1:0] retire_zero;
  wire [SLOTS-1:0] issue_max;

  genvar s;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : gen_slot
      wire issue_here = issue_valid & (issue_slot == s);
      wire retire_here = retire_valid & (retire_slot == s);

      zsr_slot_counter u_counter (
        .clk         (clk),
        .rst_n       (rst_n),
        .issue       (issue_here),
        .retire      (retire_here),
        .count       (counts[s*12 +: 12]),
        .zero        (zeros[s]),
        .retire_zero (retire_zero[s]),
        .issue_max   (issue_max[s])
      );
    end
  endgenerate

  // hold check in the sequencer
  wire issue_in_range = issue_slot < SLOTS;
  wire retire_in_range = retire_slot < SLOTS;

  assign check_valid = issue_valid & issue_in_range;
  assign check_slot = issue_slot;

  // error pulses
  always @(posedge clk) begin
    if (!rst_n) begin
      error_retire_zero <= 1'b0;
      error_issue_max <= 1'b0;
      error_slot_range <= 1'b0;
    end else begin
      error_retire_zero <= |retire_zero;
      error_issue_max <= |issue_max;
      error_slot_range <= (issue_valid & ~issue_in_range) | (retire_valid & ~retire_in_range);
    end
  end

endmodule
