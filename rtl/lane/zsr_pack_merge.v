module zsr_pack_merge (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         hold,
  input  wire         aligned_valid,
  input  wire         aligned_last,
  input  wire         aligned_quad_last,
  input  wire [1:0]   aligned_place,
  input  wire [5:0]   aligned_count,
  input  wire [375:0] aligned_bits,
  output wire         write_valid,
  output wire [1:0]   write_place,
  output wire [5:0]   write_addr,
  output wire [127:0] write_data,
  output wire         block_valid,
  output wire         packed_valid,
  output wire [1:0]   packed_place
);

  reg [375:0] window;
  reg [5:0]   count;
  reg         flush;
  reg         quad_last;
  reg [1:0]   place;
  reg [5:0]   word_addr;

  // a full word goes out every cycle, and the tail of a block when it ends
  wire         full_word = (count >= 6'd16);
  wire         emit      = full_word || (flush && count != 6'd0);
  wire [375:0] window_shifted = emit ? {128'd0, window[375:128]} : window;
  wire [5:0]   count_shifted  = full_word ? (count - 6'd16) : (emit ? 6'd0 : count);
  wire         block_done     = emit && flush && (count_shifted == 6'd0);
  wire         quad_done      = block_done && quad_last;

  // A held cycle leaves the window and the word in the staging write
  // register as they are.
  wire window_clk;

  zsr_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (!hold || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  // The packer spaces items so that each one arrives when only the partial
  // word of its own block is left in the window.
  always @(posedge window_clk) begin
    if (!rst_n) begin
      window <= 376'd0;
    end else if (aligned_valid) begin
      window <= window_shifted | aligned_bits;
    end else begin
      window <= window_shifted;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      count     <= 6'd0;
      flush     <= 1'b0;
      quad_last <= 1'b0;
      place     <= 2'd0;
      word_addr <= 6'd0;
    end else if (!hold) begin
      if (aligned_valid) begin
        count     <= aligned_count;
        flush     <= aligned_last;
        quad_last <= aligned_quad_last;
        place     <= aligned_place;
      end else begin
        count     <= count_shifted;
        flush     <= flush && (count_shifted != 6'd0);
      end
      if (quad_done) begin
        word_addr <= 6'd0;
      end else if (emit) begin
        word_addr <= word_addr + 6'd1;
      end
    end
  end

  assign write_valid  = emit && !hold;
  assign write_place  = place;
  assign write_addr   = word_addr;
  assign write_data   = window[127:0];
  assign block_valid  = block_done && !hold;
  assign packed_valid = quad_done && !hold;
  assign packed_place = place;

endmodule
