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
  reg [26:0] range_escape_reach_x;
  reg [26:0] range_escape_reach_y;

  always @(posedge clk) begin
    range_escape_reach_x <= {slope_x[23], slope_x, 3'd0} - {{4{slope_x[23]}}, slope_x};
    range_escape_reach_y <= {slope_y[23], slope_y, 3'd0} - {{4{slope_y[23]}}, slope_y};
  end

  wire [27:0] reach_x  = {range_escape_reach_x[26], range_escape_reach_x};
  wire [27:0] reach_y  = {range_escape_reach_y[26], range_escape_reach_y};
  wire [27:0] corner_y = {4'd0, anchor} + reach_y;

  reg [27:0] range_escape_corner_x;
  reg        range_escape_outside_y;

  always @(posedge clk) begin
    range_escape_corner_x  <= {4'd0, anchor} + reach_x;
    range_escape_outside_y <= corner_y[27:24] != 4'd0;
  end

  wire [27:0] corner_xy    = range_escape_corner_x + reach_y;
  wire        out_of_range = (range_escape_corner_x[27:24] != 4'd0) | range_escape_outside_y | (corner_xy[27:24] != 4'd0);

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
