module zsr_tile_words (
  // verilator lint_off UNUSEDSIGNAL
  input  wire [255:0] header_beat,
  // verilator lint_on UNUSEDSIGNAL
  output wire [27:0]  lane_words
);

  wire [4:0] block_words [0:15];

  // words per block from depth_code and stencil_raw
  genvar b;
  generate
    for (b = 0; b < 16; b = b + 1) begin : g_block
      wire [4:0] depth_code = header_beat[16*b+4:16*b];
      wire       stencil_raw = header_beat[16*b+5];
      wire       raw_escape = depth_code > 5'd16;
      wire [4:0] plane_words = {1'b0, depth_code[4:1]} + {4'd0, depth_code[0]} + 5'd1;
      wire [4:0] stencil_words = {2'b00, stencil_raw, 2'b00};
      assign block_words[b] = (raw_escape ? 5'd12 : plane_words) + stencil_words;
    end
  endgenerate

  // words per quadrant
  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_lane
      wire [6:0] pair_low = {2'b00, block_words[4*q]} + {2'b00, block_words[4*q+1]};
      wire [6:0] pair_high = {2'b00, block_words[4*q+2]} + {2'b00, block_words[4*q+3]};
      assign lane_words[7*q+6:7*q] = pair_low + pair_high;
    end
  endgenerate

endmodule
