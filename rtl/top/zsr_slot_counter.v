module zsr_slot_counter (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        issue,
  input  wire        retire,
  output wire [11:0] count,
  output wire        zero,
  output wire        retire_zero,
  output wire        issue_max
);

  reg  [11:0] count_q;

  wire full = &count_q;
  wire up = issue & ~retire & ~full;
  wire down = retire & ~issue & ~zero;

  assign zero = ~|count_q;
  assign retire_zero = retire & ~issue & zero;
  assign issue_max = issue & ~retire & full;
  assign count = count_q;

  // each bit toggles when every lower bit is one (up) or zero (down). This keeps
  // the update a flat AND tree instead of a carry chain inside the one-cycle loop.
  wire [11:0] toggle;

  assign toggle[0] = up | down;

  genvar b;
  generate
    for (b = 1; b < 12; b = b + 1) begin : gen_toggle
      assign toggle[b] = (up & (&count_q[b-1:0])) | (down & ~(|count_q[b-1:0]));
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 12'd0;
    end else begin
      count_q <= count_q ^ toggle;
    end
  end

endmodule
