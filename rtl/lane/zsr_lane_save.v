module zsr_lane_save (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         op_valid,
  input  wire [3:0]   op_tb_index,
  output wire         read_done_valid,
  output wire         tb_rd_req_valid,
  input  wire         tb_rd_req_ready,
  output wire [8:0]   tb_rd_req_addr,
  input  wire         tb_rd_valid,
  output wire         tb_rd_ready,
  input  wire [255:0] tb_rd_data,
  output wire         sv_valid,
  output wire [127:0] sv_data,
  output wire         sv_hdr_valid,
  output wire [15:0]  sv_hdr,
  input  wire         sv_credit
);

  // tile-buffer reader
  wire [4:0]   rows_taken;
  wire         row_valid;
  wire [3:0]   row_count;
  wire [255:0] row_data;

  zsr_tb_reader u_reader (
    .clk             (clk),
    .rst_n           (rst_n),
    .op_valid        (op_valid),
    .op_tb_index     (op_tb_index),
    .read_done_valid (read_done_valid),
    .tb_rd_req_valid (tb_rd_req_valid),
    .tb_rd_req_ready (tb_rd_req_ready),
    .tb_rd_req_addr  (tb_rd_req_addr),
    .tb_rd_valid     (tb_rd_valid),
    .tb_rd_ready     (tb_rd_ready),
    .tb_rd_data      (tb_rd_data),
    .rows_freed      (rows_taken),
    .row_valid       (row_valid),
    .row_count       (row_count),
    .row_data        (row_data)
  );

  // rows wait here until their block has a width class
  wire [15:0]  buffer_select;
  wire [255:0] buffer_row;

  zsr_save_row_buffer u_buffer (
    .clk         (clk),
    .scan_en     (scan_en),
    .write_valid (row_valid),
    .write_index (row_count),
    .write_data  (row_data),
    .read_select (buffer_select),
    .read_data   (buffer_row)
  );

  // compressor
  wire        block_valid;
  wire        block_slot;
  wire [71:0]  plane0;
  wire [71:0]  plane1;
  wire [127:0] first_row0;
  wire [127:0] first_row1;
  wire [15:0] header0;
  wire [15:0] header1;

  zsr_compressor u_compressor (
    .clk         (clk),
    .rst_n       (rst_n),
    .row_valid   (row_valid),
    .row_count   (row_count),
    .row_data    (row_data),
    .block_valid (block_valid),
    .block_slot  (block_slot),
    .plane0      (plane0),
    .plane1      (plane1),
    .first_row0  (first_row0),
    .first_row1  (first_row1),
    .header0     (header0),
    .header1     (header1)
  );

  // packer
  wire [3:0]   place_free;
  wire [3:0]   place_ready;
  wire         hold;
  wire         quad_start;
  wire         desc_valid;
  wire [1:0]   desc_place;
  wire [1:0]   desc_block;
  wire [15:0]  desc_header;
  wire         item_valid;
  wire         item_plane;
  wire         item_last;
  wire         item_quad_last;
  wire [1:0]   item_place;
  wire [4:0]   item_width;
  wire         item_stencil_raw;
  wire [3:0]   item_offset;
  wire [5:0]   item_end;
  wire [255:0] item_data;

  zsr_packer u_packer (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .block_valid      (block_valid),
    .block_slot       (block_slot),
    .plane0           (plane0),
    .plane1           (plane1),
    .first_row0       (first_row0),
    .first_row1       (first_row1),
    .header0          (header0),
    .header1          (header1),
    .place_free       (place_free),
    .place_ready      (place_ready),
    .hold             (hold),
    .rows_taken       (rows_taken),
    .buffer_select    (buffer_select),
    .buffer_row       (buffer_row),
    .quad_start       (quad_start),
    .desc_valid       (desc_valid),
    .desc_place       (desc_place),
    .desc_block       (desc_block),
    .desc_header      (desc_header),
    .item_valid       (item_valid),
    .item_plane       (item_plane),
    .item_last        (item_last),
    .item_quad_last   (item_quad_last),
    .item_place       (item_place),
    .item_width       (item_width),
    .item_stencil_raw (item_stencil_raw),
    .item_offset      (item_offset),
    .item_end         (item_end),
    .item_data        (item_data)
  );

  wire         row_bits_valid;
  wire         row_last;
  wire         row_quad_last;
  wire [1:0]   row_place;
  wire [3:0]   row_offset;
  wire [5:0]   row_end;
  wire [255:0] row_bits;

  zsr_pack_row u_row (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .hold             (hold),
    .item_valid       (item_valid),
    .item_plane       (item_plane),
    .item_last        (item_last),
    .item_quad_last   (item_quad_last),
    .item_place       (item_place),
    .item_width       (item_width),
    .item_stencil_raw (item_stencil_raw),
    .item_offset      (item_offset),
    .item_end         (item_end),
    .item_data        (item_data),
    .row_valid        (row_bits_valid),
    .row_last         (row_last),
    .row_quad_last    (row_quad_last),
    .row_place        (row_place),
    .row_offset       (row_offset),
    .row_end          (row_end),
    .row_bits         (row_bits)
  );

  wire         aligned_valid;
  wire         aligned_last;
  wire         aligned_quad_last;
  wire [1:0]   aligned_place;
  wire [5:0]   aligned_count;
  wire [375:0] aligned_bits;

  zsr_pack_shifter u_shifter (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .hold              (hold),
    .row_valid         (row_bits_valid),
    .row_last          (row_last),
    .row_quad_last     (row_quad_last),
    .row_place         (row_place),
    .row_offset        (row_offset),
    .row_end           (row_end),
    .row_bits          (row_bits),
    .aligned_valid     (aligned_valid),
    .aligned_last      (aligned_last),
    .aligned_quad_last (aligned_quad_last),
    .aligned_place     (aligned_place),
    .aligned_count     (aligned_count),
    .aligned_bits      (aligned_bits)
  );

  wire         write_valid;
  wire [1:0]   write_place;
  wire [5:0]   write_addr;
  wire [127:0] write_data;
  wire         block_written;
  wire         packed_valid;
  wire [1:0]   packed_place;

  zsr_pack_merge u_merge (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .hold              (hold),
    .aligned_valid     (aligned_valid),
    .aligned_last      (aligned_last),
    .aligned_quad_last (aligned_quad_last),
    .aligned_place     (aligned_place),
    .aligned_count     (aligned_count),
    .aligned_bits      (aligned_bits),
    .write_valid       (write_valid),
    .write_place       (write_place),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .block_valid       (block_written),
    .packed_valid      (packed_valid),
    .packed_place      (packed_place)
  );

  // sender
  wire         read_valid;
  wire [1:0]   read_place;
  wire [5:0]   read_addr;
  wire [127:0] read_data0;
  wire [127:0] read_data1;
  reg  [1:0]   ram_write;
  reg          write_region_reg;
  reg  [5:0]   write_addr_reg;
  reg  [127:0] write_data_reg;
  reg          block_written_reg;
  reg          packed_valid_reg;
  reg  [1:0]   packed_place_reg;

  zsr_save_sender u_sender (
    .clk          (clk),
    .rst_n        (rst_n),
    .quad_start   (quad_start),
    .desc_valid   (desc_valid),
    .desc_place   (desc_place),
    .desc_block   (desc_block),
    .desc_header  (desc_header),
    .block_valid  (block_written_reg),
    .packed_valid (packed_valid_reg),
    .packed_place (packed_place_reg),
    .write_now    (ram_write),
    .write_region (write_region_reg),
    .hold         (hold),
    .place_free   (place_free),
    .place_ready  (place_ready),
    .read_valid   (read_valid),
    .read_place   (read_place),
    .read_addr    (read_addr),
    .read_data0   (read_data0),
    .read_data1   (read_data1),
    .sv_valid     (sv_valid),
    .sv_data      (sv_data),
    .sv_hdr_valid (sv_hdr_valid),
    .sv_hdr       (sv_hdr),
    .sv_credit    (sv_credit)
  );

  // Staging writes are registered and reads come straight from the sender's
  // flops. A half is never read and written in one cycle, so a write that
  // meets a read of the other place in its half waits here while the pack
  // pipeline holds.
  always @(posedge clk) begin
    if (!rst_n) begin
      ram_write        <= 2'b00;
      block_written_reg <= 1'b0;
      packed_valid_reg <= 1'b0;
      packed_place_reg <= 2'd0;
    end else if (!hold) begin
      ram_write[0]     <= write_valid && !write_place[0];
      ram_write[1]     <= write_valid && write_place[0];
      block_written_reg <= block_written;
      packed_valid_reg <= packed_valid;
      packed_place_reg <= packed_place;
    end
  end

  always @(posedge clk) begin
    if (write_valid) begin
      write_region_reg <= write_place[1];
      write_addr_reg   <= write_addr;
      write_data_reg   <= write_data;
    end
  end

  // each half holds two quadrant places of 64 words
  wire [7:0] write_ram_addr = {1'b0, write_region_reg, write_addr_reg};
  wire [7:0] read_ram_addr  = {1'b0, read_place[1], read_addr};
  wire [1:0] ram_read       = {read_valid && read_place[0], read_valid && !read_place[0]};
  wire [1:0] ram_written    = ram_write & {2{!hold}};

  zsr_staging_ram u_half0 (
    .clk        (clk),
    .enable     (ram_write[0] | ram_read[0]),
    .write      (ram_written[0]),
    .address    (ram_written[0] ? write_ram_addr : read_ram_addr),
    .write_data (write_data_reg),
    .read_data  (read_data0)
  );

  zsr_staging_ram u_half1 (
    .clk        (clk),
    .enable     (ram_write[1] | ram_read[1]),
    .write      (ram_written[1]),
    .address    (ram_written[1] ? write_ram_addr : read_ram_addr),
    .write_data (write_data_reg),
    .read_data  (read_data1)
  );

endmodule
