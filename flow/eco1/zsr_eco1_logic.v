module zsr_eco1_logic (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        row_valid_n,
  input  wire [2:0]  row_y_n,
  input  wire [23:0] anchor_n,
  input  wire [23:0] slope_x_n,
  input  wire [23:0] slope_y_n,
  input  wire        stage_last_n,
  input  wire [4:0]  code_next,
  output wire [4:0]  code_d
);

  // The flops of the routed lane give only QN, so every register input
  // arrives inverted.
  wire        row_valid  = ~row_valid_n;
  wire [2:0]  row_y      = ~row_y_n;
  wire [23:0] anchor     = ~anchor_n;
  wire [23:0] slope_x    = ~slope_x_n;
  wire [23:0] slope_y    = ~slope_y_n;
  wire        stage_last = ~stage_last_n;

  // plane range, as in the revised zsr_compress_width
  wire [27:0] reach_x   = {{4{slope_x[23]}}, slope_x} * 28'd7;
  wire [27:0] reach_y   = {{4{slope_y[23]}}, slope_y} * 28'd7;
  wire [27:0] corner_x  = {4'd0, anchor} + reach_x;
  wire [27:0] corner_y  = {4'd0, anchor} + reach_y;
  wire [27:0] corner_xy = corner_x + reach_y;
  wire        out_of_range = (corner_x[27:24] != 4'd0) | (corner_y[27:24] != 4'd0) | (corner_xy[27:24] != 4'd0);

  reg range_escape;

  always @(posedge clk) begin
    if (row_valid && row_y == 3'd7) begin
      range_escape <= out_of_range;
    end
  end

  // The mode selection takes code 24 over the width class that the routed
  // logic computes for result_code, outside reset.
  wire escape = rst_n & stage_last & range_escape;

  assign code_d = escape ? 5'd24 : code_next;

endmodule
