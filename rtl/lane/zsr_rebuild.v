module zsr_rebuild (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         advance,
  input  wire         plane_issue,
  input  wire [71:0]  plane,
  input  wire         plane_step,
  input  wire         plane_row,
  input  wire         row_valid,
  input  wire         row_raw,
  input  wire [191:0] row_fields,
  input  wire [63:0]  row_stencil,
  input  wire [8:0]   row_address,
  input  wire         row_last,
  output wire         sample_valid,
  output wire [255:0] sample_data,
  output wire [8:0]   sample_address,
  output wire         sample_last
);

  // stage 1, plane and slope multiples
  // The plane sits at the start of the first window word when row 0 of a
  // plane block issues, because every block starts on a word boundary.
  wire [23:0] slope_x = plane[47:24];
  wire        plane_clk;
  reg  [23:0] anchor;
  reg  [23:0] slope_y;
  reg  [23:0] slope_x1;
  reg  [23:0] slope_x3;
  reg  [23:0] slope_x5;
  reg  [23:0] slope_x7;
  wire [23:0] times3;
  wire [23:0] times5;
  wire [23:0] times7;

  zsr_clock_gate u_plane_gate (
    .clk       (clk),
    .enable    (plane_issue),
    .scan_en   (scan_en),
    .gated_clk (plane_clk)
  );

  zsr_rebuild_adder u_times3 (
    .a        (slope_x),
    .b        ({slope_x[22:0], 1'b0}),
    .carry_in (1'b0),
    .sum      (times3)
  );

  zsr_rebuild_adder u_times5 (
    .a        (slope_x),
    .b        ({slope_x[21:0], 2'b00}),
    .carry_in (1'b0),
    .sum      (times5)
  );

  zsr_rebuild_adder u_times7 (
    .a        ({slope_x[20:0], 3'b000}),
    .b        (~slope_x),
    .carry_in (1'b1),
    .sum      (times7)
  );

  always @(posedge plane_clk) begin
    anchor <= plane[23:0];
    slope_y <= plane[71:48];
    slope_x1 <= slope_x;
    slope_x3 <= times3;
    slope_x5 <= times5;
    slope_x7 <= times7;
  end

  // x sx for x = 1 to 7
  wire [167:0] multiples = {
    slope_x7,
    {slope_x3[22:0], 1'b0},
    slope_x5,
    {slope_x1[21:0], 2'b00},
    slope_x3,
    {slope_x1[22:0], 1'b0},
    slope_x1
  };

  // stage 2, predictions
  // Each sample keeps its own prediction. Row 0 of a plane block sets it to
  // A + x sx, and every later row adds sy. Both sums are formed and the
  // result is picked after the adders, to keep plane_row off the carry paths.
  wire        step_clk;

  zsr_clock_gate u_step_gate (
    .clk       (clk),
    .enable    (plane_step),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  // stage 3, depth and sample register
  wire         sample_step = advance && row_valid;
  wire         sample_clk;
  wire [255:0] samples;
  reg          stage3_valid;
  reg  [255:0] stage3_data;
  reg  [8:0]   stage3_address;
  reg          stage3_last;

  genvar sample;
  generate
    for (sample = 0; sample < 8; sample = sample + 1) begin : g_sample
      reg  [23:0] prediction;
      wire [23:0] first_prediction;
      wire [23:0] next_prediction;
      wire [23:0] field = row_fields[24*sample +: 24];
      wire [23:0] depth;

      if (sample == 0) begin : g_anchor
        assign first_prediction = anchor;
      end else begin : g_plane
        zsr_rebuild_adder u_first (
          .a        (anchor),
          .b        (multiples[24*(sample - 1) +: 24]),
          .carry_in (1'b0),
          .sum      (first_prediction)
        );
      end

      zsr_rebuild_adder u_next (
        .a        (prediction),
        .b        (slope_y),
        .carry_in (1'b0),
        .sum      (next_prediction)
      );

      zsr_rebuild_adder u_depth (
        .a        (prediction),
        .b        (field),
        .carry_in (1'b0),
        .sum      (depth)
      );

      always @(posedge step_clk) begin
        prediction <= plane_row ? first_prediction : next_prediction;
      end

      assign samples[32*sample +: 32] = {row_stencil[8*sample +: 8], row_raw ? field : depth};
    end
  endgenerate

  zsr_clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (sample_step),
    .scan_en   (scan_en),
    .gated_clk (sample_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else if (advance) begin
      stage3_valid <= row_valid;
    end
  end

  always @(posedge sample_clk) begin
    stage3_data <= samples;
    stage3_address <= row_address;
    stage3_last <= row_last;
  end

  assign sample_valid = stage3_valid;
  assign sample_data = stage3_data;
  assign sample_address = stage3_address;
  assign sample_last = stage3_last;

endmodule
