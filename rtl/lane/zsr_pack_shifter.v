module zsr_pack_shifter (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         hold,
  input  wire         row_valid,
  input  wire         row_last,
  input  wire         row_quad_last,
  input  wire [1:0]   row_place,
  input  wire [3:0]   row_offset,
  input  wire [5:0]   row_end,
  input  wire [255:0] row_bits,
  output reg          aligned_valid,
  output reg          aligned_last,
  output reg          aligned_quad_last,
  output reg  [1:0]   aligned_place,
  output reg  [5:0]   aligned_count,
  output reg  [375:0] aligned_bits
);

  // row placed behind the partial word, in whole bytes
  wire [375:0] shifted = {120'd0, row_bits} << {row_offset, 3'b000};

  wire aligned_clk;

  zsr_clock_gate u_aligned_gate (
    .clk       (clk),
    .enable    (!hold),
    .scan_en   (scan_en),
    .gated_clk (aligned_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      aligned_valid <= 1'b0;
    end else if (!hold) begin
      aligned_valid <= row_valid;
    end
  end

  always @(posedge aligned_clk) begin
    aligned_last      <= row_last;
    aligned_quad_last <= row_quad_last;
    aligned_place     <= row_place;
    aligned_count     <= row_end;
    aligned_bits      <= shifted;
  end

endmodule
