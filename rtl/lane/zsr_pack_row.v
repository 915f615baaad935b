module zsr_pack_row (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         hold,
  input  wire         item_valid,
  input  wire         item_plane,
  input  wire         item_last,
  input  wire         item_quad_last,
  input  wire [1:0]   item_place,
  input  wire [4:0]   item_width,
  input  wire         item_stencil_raw,
  input  wire [3:0]   item_offset,
  input  wire [5:0]   item_end,
  input  wire [255:0] item_data,
  output reg          row_valid,
  output reg          row_last,
  output reg          row_quad_last,
  output reg  [1:0]   row_place,
  output reg  [3:0]   row_offset,
  output reg  [5:0]   row_end,
  output reg  [255:0] row_bits
);

  // depth fields at x*W, one wiring per width class
  reg [191:0] depth_bits;
  integer     width;
  integer     position;
  always @(*) begin
    depth_bits = 192'd0;
    for (width = 1; width <= 16; width = width + 1) begin
      if (item_width == width[4:0]) begin
        for (position = 0; position < 8 * width; position = position + 1) begin
          depth_bits[position] = item_data[24 * (position / width) + (position % width)];
        end
      end
    end
    if (item_width == 5'd24) begin
      depth_bits = item_data[191:0];
    end
  end

  // stencil bytes after the depth fields, at byte W
  wire [255:0] stencil_bits = {192'd0, item_data[255:192]} << {item_width, 3'b000};

  wire [255:0] assembled = item_plane ? {184'd0, item_data[71:0]}
                                      : ({64'd0, depth_bits} | (item_stencil_raw ? stencil_bits : 256'd0));

  wire row_clk;

  zsr_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (!hold),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else if (!hold) begin
      row_valid <= item_valid;
    end
  end

  always @(posedge row_clk) begin
    row_last      <= item_last;
    row_quad_last <= item_quad_last;
    row_place     <= item_place;
    row_offset    <= item_offset;
    row_end       <= item_end;
    row_bits      <= assembled;
  end

endmodule
