module zsr_packer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         block_valid,
  input  wire         block_slot,
  input  wire [71:0]  plane0,
  input  wire [71:0]  plane1,
  input  wire [127:0] first_row0,
  input  wire [127:0] first_row1,
  input  wire [15:0]  header0,
  input  wire [15:0]  header1,
  input  wire [3:0]   place_free,
  input  wire [3:0]   place_ready,
  input  wire         hold,
  output wire [4:0]   rows_taken,
  output wire [15:0]  buffer_select,
  input  wire [255:0] buffer_row,
  output reg          quad_start,
  output reg          desc_valid,
  output reg  [1:0]   desc_place,
  output reg  [1:0]   desc_block,
  output reg  [15:0]  desc_header,
  output reg          item_valid,
  output reg          item_plane,
  output reg          item_last,
  output reg          item_quad_last,
  output reg  [1:0]   item_place,
  output reg  [4:0]   item_width,
  output reg          item_stencil_raw,
  output reg  [3:0]   item_offset,
  output reg  [5:0]   item_end,
  output reg  [255:0] item_data
);

  integer   x;
  reg [1:0] header_ready;
  reg [4:0]  take_count;
  reg [15:0] take_select;
  reg [1:0] block_index;
  reg [1:0] pack_place;
  reg       active;
  reg [3:0] item_index;
  reg [3:0] offset;
  reg [1:0] wait_count;
  reg [4:0] block_width;
  reg       block_stencil_raw;
  reg [5:0] block_row_bytes;

  // block parameters decoded as each header arrives, one place per slot
  reg [1:0]  raw_store;
  reg [4:0]  width_store [0:1];
  reg [1:0]  stencil_raw_store;
  reg [5:0]  row_bytes_store [0:1];

  wire [5:0]  block_code      = block_slot ? header1[5:0] : header0[5:0];
  wire        block_raw       = (block_code[4:0] > 5'd16);
  wire [4:0]  block_width_new = block_raw ? 5'd24 : block_code[4:0];

  always @(posedge clk) begin
    if (block_valid) begin
      raw_store[block_slot]         <= block_raw;
      width_store[block_slot]       <= block_width_new;
      stencil_raw_store[block_slot] <= block_code[5];
      row_bytes_store[block_slot]   <= {1'b0, block_width_new} + {2'b00, block_code[5], 3'b000};
    end
  end

  // The next block, before it is latched. The control path selects with its
  // own inverted copy of the slot bit, to keep it off the wide data selects.
  reg          control_slot_n;
  wire         slot             = take_count[3];
  wire         control_slot     = !control_slot_n;
  wire [15:0]  slot_header      = control_slot ? header1 : header0;
  wire [71:0]  slot_plane       = slot ? plane1 : plane0;
  wire         slot_raw         = raw_store[control_slot];
  wire [4:0]   slot_width       = width_store[control_slot];
  wire         slot_stencil_raw = stencil_raw_store[control_slot];
  wire [5:0]   slot_row_bytes   = row_bytes_store[control_slot];

  wire start_ok = header_ready[control_slot] && ((block_index != 2'd0) || place_free[pack_place]);
  wire issue    = (wait_count == 2'd0) && place_ready[pack_place] && (active || start_ok) && !hold;

  // current item
  wire [4:0] width       = active ? block_width : slot_width;
  wire       stencil_raw = active ? block_stencil_raw : slot_stencil_raw;
  wire [5:0] row_bytes   = active ? block_row_bytes : slot_row_bytes;
  wire [3:0] index       = active ? item_index : (slot_raw ? 4'd1 : 4'd0);
  wire [3:0] start_offset = active ? offset : 4'd0;
  wire       plane_item  = (index == 4'd0);
  wire       last_item   = plane_item ? (row_bytes == 6'd0) : (index == 4'd8);
  wire [5:0] item_bytes  = plane_item ? 6'd9 : row_bytes;
  wire [5:0] end_offset  = {2'b00, start_offset} + item_bytes;

  // merge cycles of this item, one per word it completes and at least one
  wire [1:0] words_down  = end_offset[5:4];
  wire [1:0] words_up    = end_offset[5:4] + {1'b0, end_offset[3:0] != 4'd0};
  wire [1:0] words       = last_item ? words_up : words_down;
  wire [1:0] wait_next   = (words > 2'd1) ? (words - 2'd1) : 2'd0;

  wire [4:0] take_step  = plane_item ? (last_item ? 5'd8 : 5'd0) : 5'd1;
  wire [4:0] take_after = take_count + take_step;

  always @(posedge clk) begin
    if (!rst_n) begin
      header_ready      <= 2'b00;
      take_count        <= 5'd0;
      control_slot_n    <= 1'b1;
      take_select       <= 16'd1;
      block_index       <= 2'd0;
      pack_place        <= 2'd0;
      active            <= 1'b0;
      item_index        <= 4'd0;
      offset            <= 4'd0;
      wait_count        <= 2'd0;
      block_width       <= 5'd0;
      block_stencil_raw <= 1'b0;
      block_row_bytes   <= 6'd0;
    end else begin
      if (block_valid) begin
        header_ready[block_slot] <= 1'b1;
      end

      if ((wait_count != 2'd0) && !hold) begin
        wait_count <= wait_count - 2'd1;
      end

      if (issue) begin
        wait_count <= wait_next;
        take_count     <= take_after;
        control_slot_n <= !take_after[3];
        if (plane_item && last_item) begin
          take_select <= {take_select[7:0], take_select[15:8]};
        end else if (!plane_item) begin
          take_select <= {take_select[14:0], take_select[15]};
        end
        if (!active) begin
          header_ready[control_slot] <= 1'b0;
          block_width        <= slot_width;
          block_stencil_raw  <= slot_stencil_raw;
          block_row_bytes    <= slot_row_bytes;
        end
        if (last_item) begin
          active      <= 1'b0;
          offset      <= 4'd0;
          block_index <= block_index + 2'd1;
          if (block_index == 2'd3) begin
            pack_place <= pack_place + 2'd1;
          end
        end else begin
          active     <= 1'b1;
          item_index <= index + 4'd1;
          offset     <= end_offset[3:0];
        end
      end
    end
  end

  // quadrant descriptor
  always @(posedge clk) begin
    if (!rst_n) begin
      quad_start  <= 1'b0;
      desc_valid  <= 1'b0;
      desc_place  <= 2'd0;
      desc_block  <= 2'd0;
      desc_header <= 16'd0;
    end else begin
      quad_start <= issue && !active && (block_index == 2'd0);
      desc_valid <= issue && !active;
      if (issue && !active) begin
        desc_place  <= pack_place;
        desc_block  <= block_index;
        desc_header <= slot_header;
      end
    end
  end

  // low 16 bits of the prediction for each field of the row being issued
  wire [127:0] slot_first_row = slot ? first_row1 : first_row0;
  reg  [15:0]  slope_y;
  reg  [127:0] prediction;

  always @(posedge clk) begin
    if (issue && plane_item) begin
      slope_y <= slot_plane[63:48];
    end
    if (issue && !plane_item) begin
      for (x = 0; x < 8; x = x + 1) begin
        prediction[16*x +: 16] <= (index == 4'd1) ? slot_first_row[16*x +: 16]
                                                  : (prediction[16*x +: 16] + slope_y);
      end
    end
  end

  // item register, row read from the buffer
  wire        stage_clk;
  reg         p0_valid;
  reg         p0_plane;
  reg         p0_last;
  reg         p0_quad_last;
  reg [1:0]   p0_place;
  reg [4:0]   p0_width;
  reg         p0_stencil_raw;
  reg [3:0]   p0_offset;
  reg [5:0]   p0_end;
  reg [255:0] p0_data;

  zsr_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (!hold),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      p0_valid <= 1'b0;
    end else if (!hold) begin
      p0_valid <= issue;
    end
  end

  // loaded on every cycle that is not held, p0_valid marks an issued item
  always @(posedge stage_clk) begin
    p0_plane       <= plane_item;
    p0_last        <= last_item;
    p0_quad_last   <= last_item && (block_index == 2'd3);
    p0_place       <= pack_place;
    p0_width       <= width;
    p0_stencil_raw <= stencil_raw;
    p0_offset      <= start_offset;
    p0_end         <= end_offset;
    p0_data        <= plane_item ? {184'd0, slot_plane} : buffer_row;
  end

  // residual stage: low 16 bits suffice for any plane field
  reg [255:0] fields;
  always @(*) begin
    fields = p0_data;
    if (!p0_plane && p0_width != 5'd24) begin
      for (x = 0; x < 8; x = x + 1) begin
        fields[24*x +: 24] = {8'd0, p0_data[32*x +: 16] - prediction[16*x +: 16]};
      end
    end
    if (!p0_plane) begin
      for (x = 0; x < 8; x = x + 1) begin
        if (p0_width == 5'd24) begin
          fields[24*x +: 24] = p0_data[32*x +: 24];
        end
        fields[192 + 8*x +: 8] = p0_data[32*x + 24 +: 8];
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
    end else if (!hold) begin
      item_valid <= p0_valid;
    end
  end

  always @(posedge stage_clk) begin
    item_plane       <= p0_plane;
    item_last        <= p0_last;
    item_quad_last   <= p0_quad_last;
    item_place       <= p0_place;
    item_width       <= p0_width;
    item_stencil_raw <= p0_stencil_raw;
    item_offset      <= p0_offset;
    item_end         <= p0_end;
    item_data        <= fields;
  end

  assign rows_taken   = take_count;
  assign buffer_select = take_select;

endmodule
