module zsr_unpack (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         advance,
  input  wire         block_load,
  input  wire         next_block_plane,
  input  wire [5:0]   next_block_first_end,
  input  wire         block_valid,
  input  wire [3:0]   block_entry,
  input  wire [1:0]   block_index,
  input  wire         block_plane,
  input  wire [4:0]   block_width,
  input  wire         block_stencil_raw,
  input  wire [7:0]   block_stencil,
  input  wire [5:0]   block_row_bytes,
  input  wire         block_last,
  output wire         block_done,
  input  wire [311:0] window,
  input  wire [1:0]   window_count,
  output wire [1:0]   consume,
  output wire         plane_issue,
  output wire         plane_step,
  output wire         plane_row,
  output wire         row_valid,
  output wire         row_raw,
  output wire [191:0] row_fields,
  output wire [63:0]  row_stencil,
  output wire [8:0]   row_address,
  output wire         row_last
);

  // row position
  // Offsets are counted in bytes, because plane and row lengths are all
  // multiples of eight bits. Row 0 of a plane block starts after the 9-byte
  // plane, and every block starts on a word boundary.
  reg  [2:0] row;
  reg  [3:0] start;
  reg  [3:0] end_offset;
  reg  [1:0] words_needed;
  reg  [1:0] words_dropped;
  reg        first_plane_row;

  wire       final_row = row == 3'd7;
  wire       issue = block_valid && advance && window_count >= words_needed;

  assign consume = issue ? words_dropped : 2'd0;
  assign block_done = issue && final_row;

  // The start, end and word counts of a row are set one row ahead, so the
  // funnel and the window update start from flops. The final row also drops
  // the padding at the end of the block's last word.
  wire [5:0] following_end = {2'd0, end_offset} + block_row_bytes;
  wire [5:0] load_end = next_block_first_end;
  wire [1:0] following_needed = following_end[5:4] + {1'b0, following_end[3:0] != 4'd0};
  wire [1:0] load_needed = load_end[5:4] + {1'b0, load_end[3:0] != 4'd0};
  wire       following_final = row == 3'd6;

  always @(posedge clk) begin
    if (!rst_n) begin
      row <= 3'd0;
      start <= 4'd0;
      end_offset <= 4'd0;
      words_needed <= 2'd0;
      words_dropped <= 2'd0;
      first_plane_row <= 1'b0;
    end else if (block_load) begin
      row <= 3'd0;
      start <= next_block_plane ? 4'd9 : 4'd0;
      end_offset <= load_end[3:0];
      words_needed <= load_needed;
      words_dropped <= load_end[5:4];
      first_plane_row <= next_block_plane;
    end else if (issue) begin
      row <= row + 3'd1;
      start <= end_offset;
      end_offset <= following_end[3:0];
      words_needed <= following_needed;
      words_dropped <= following_final ? following_needed : following_end[5:4];
      first_plane_row <= 1'b0;
    end
  end

  // stage 1, funnel shift
  // A row never reaches above window bit 311, because only a plane row of at
  // most 192 bits, starting at byte 15 or below, spills into the third word.
  wire [311:0] shift64 = start[3] ? {64'd0, window[311:64]} : window;
  wire [279:0] shift32 = start[2] ? shift64[311:32] : shift64[279:0];
  wire [263:0] shift16 = start[1] ? shift32[279:16] : shift32[263:0];
  wire [255:0] shifted = start[0] ? shift16[263:8] : shift16[255:0];

  // width decode, registered with the row
  reg [16:1] width_is;
  reg [15:0] below_width;
  integer    width;

  always @(*) begin
    for (width = 1; width <= 16; width = width + 1) begin
      width_is[width] = block_width == width[4:0];
    end
    for (width = 0; width < 16; width = width + 1) begin
      below_width[width] = block_width > width[4:0];
    end
  end

  wire        stage1_clk;
  reg         stage1_valid;
  reg [255:0] stage1_row;
  reg         stage1_plane_row;
  reg [4:0]   stage1_width;
  reg [16:1]  stage1_width_is;
  reg [15:0]  stage1_below_width;
  reg         stage1_raw;
  reg         stage1_stencil_raw;
  reg [7:0]   stage1_stencil;
  reg [8:0]   stage1_address;
  reg         stage1_last;

  zsr_clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (issue),
    .scan_en   (scan_en),
    .gated_clk (stage1_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= issue;
    end
  end

  always @(posedge stage1_clk) begin
    stage1_row <= shifted;
    stage1_plane_row <= first_plane_row;
    stage1_width <= block_width;
    stage1_width_is <= width_is;
    stage1_below_width <= below_width;
    stage1_raw <= !block_plane;
    stage1_stencil_raw <= block_stencil_raw;
    stage1_stencil <= block_stencil;
    stage1_address <= {block_entry, block_index, row};
    stage1_last <= block_last && final_row;
  end

  wire stage1_step = advance && stage1_valid;

  assign plane_issue = issue && first_plane_row;
  assign plane_step = stage1_step;
  assign plane_row = stage1_plane_row;

  // depth fields
  // Raw fields are 24 bits at 24x. A plane field of width w sits at x*w and
  // is sign extended from its own top bit.
  reg [191:0] fields;

  genvar sample;
  generate
    for (sample = 0; sample < 8; sample = sample + 1) begin : g_sample
      reg [15:0] magnitude;
      reg        sign;
      integer    bit_index;
      integer    field_width;

      always @(*) begin
        sign = 1'b0;
        for (field_width = 1; field_width <= 16; field_width = field_width + 1) begin
          sign = sign | (stage1_width_is[field_width] & stage1_row[sample*field_width + field_width - 1]);
        end

        for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin
          magnitude[bit_index] = 1'b0;
          for (field_width = bit_index + 1; field_width <= 16; field_width = field_width + 1) begin
            magnitude[bit_index] = magnitude[bit_index]
                                 | (stage1_width_is[field_width] & stage1_row[sample*field_width + bit_index]);
          end
        end

        for (bit_index = 0; bit_index < 24; bit_index = bit_index + 1) begin
          if (stage1_raw) begin
            fields[24*sample + bit_index] = stage1_row[24*sample + bit_index];
          end else if (bit_index < 16 && stage1_below_width[bit_index % 16]) begin
            fields[24*sample + bit_index] = magnitude[bit_index % 16];
          end else begin
            fields[24*sample + bit_index] = sign;
          end
        end
      end
    end
  endgenerate

  // stencil bytes follow the eight depth fields, at byte w of the row
  wire [183:0] stencil16 = stage1_width[4] ? {56'd0, stage1_row[255:128]} : stage1_row[183:0];
  wire [119:0] stencil8 = stage1_width[3] ? stencil16[183:64] : stencil16[119:0];
  wire [87:0]  stencil4 = stage1_width[2] ? stencil8[119:32] : stencil8[87:0];
  wire [71:0]  stencil2 = stage1_width[1] ? stencil4[87:16] : stencil4[71:0];
  wire [63:0]  stencil1 = stage1_width[0] ? stencil2[71:8] : stencil2[63:0];
  wire [63:0]  stencil = stage1_stencil_raw ? stencil1 : {8{stage1_stencil}};

  wire        stage2_clk;
  reg         stage2_valid;
  reg         stage2_raw;
  reg [191:0] stage2_fields;
  reg [63:0]  stage2_stencil;
  reg [8:0]   stage2_address;
  reg         stage2_last;

  zsr_clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_step),
    .scan_en   (scan_en),
    .gated_clk (stage2_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage2_valid <= stage1_valid;
    end
  end

  always @(posedge stage2_clk) begin
    stage2_raw <= stage1_raw;
    stage2_fields <= fields;
    stage2_stencil <= stencil;
    stage2_address <= stage1_address;
    stage2_last <= stage1_last;
  end

  assign row_valid = stage2_valid;
  assign row_raw = stage2_raw;
  assign row_fields = stage2_fields;
  assign row_stencil = stage2_stencil;
  assign row_address = stage2_address;
  assign row_last = stage2_last;

endmodule
