module zsr_eco2_cells (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cmd_valid_n,
  input  wire        cmd_op_n,
  input  wire [3:0]  alloc_pointer_n,
  input  wire [3:0]  done_pointer_n,
  input  wire [2:0]  setup_pointer_n,
  input  wire [79:0] depth_codes_n,
  input  wire [5:0]  read_address_n,
  input  wire [15:0] read_next,
  output wire [15:0] read_next_eco
);

  // The inputs named *_n are the QN pins of registers of the routed stream
  // unit, so each carries the inverse of its register.
  wire       save_push = ~cmd_valid_n & cmd_op_n;
  wire [3:0] saves_in_unit = ~alloc_pointer_n - ~done_pointer_n;

  // header beat as the counter reads it, depth codes only
  wire [255:0] setup_headers;

  genvar k;
  generate
    for (k = 0; k < 16; k = k + 1) begin : g_header
      assign setup_headers[16*k +: 16] = {11'd0, ~depth_codes_n[5*k +: 5]};
    end
  endgenerate

  wire [15:0] raw_blocks;

  zsr_raw_blocks u_raw_blocks (
    .clk           (clk),
    .rst_n         (rst_n),
    .save_push     (save_push),
    .saves_in_unit (saves_in_unit),
    .setup_count   (~setup_pointer_n),
    .setup_headers (setup_headers),
    .count         (raw_blocks)
  );

  // Word 3 of the read mux. The base reads 0 there and in reset, so the
  // count is ORed into the next value of read_data[15:0].
  wire word_3 = rst_n & (~read_address_n == 6'd3);

  assign read_next_eco = read_next | ({16{word_3}} & raw_blocks);

endmodule
