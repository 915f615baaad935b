module zsr_lane_reload (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         op_valid,
  input  wire [3:0]   op_tb_index,
  output wire         landed_valid,
  input  wire         rl_valid,
  input  wire [127:0] rl_data,
  input  wire         rl_hdr_valid,
  input  wire [15:0]  rl_hdr,
  output wire         rl_credit,
  output wire         tb_wr_valid,
  input  wire         tb_wr_ready,
  output wire [8:0]   tb_wr_addr,
  output wire [255:0] tb_wr_data
);

  wire         advance;

  wire [1:0]   consume;
  wire [311:0] window;
  wire [1:0]   window_count;

  wire         block_valid;
  wire [3:0]   block_entry;
  wire [1:0]   block_index;
  wire         block_plane;
  wire [4:0]   block_width;
  wire         block_stencil_raw;
  wire [7:0]   block_stencil;
  wire [5:0]   block_row_bytes;
  wire         block_load;
  wire         next_block_plane;
  wire [5:0]   next_block_first_end;
  wire         block_last;
  wire         block_done;

  wire         plane_issue;
  wire         plane_step;
  wire         plane_row;
  wire         row_valid;
  wire         row_raw;
  wire [191:0] row_fields;
  wire [63:0]  row_stencil;
  wire [8:0]   row_address;
  wire         row_last;

  wire         sample_valid;
  wire [255:0] sample_data;
  wire [8:0]   sample_address;
  wire         sample_last;

  zsr_reload_fifo u_fifo (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .rl_valid     (rl_valid),
    .rl_data      (rl_data),
    .consume      (consume),
    .window       (window),
    .window_count (window_count),
    .rl_credit    (rl_credit)
  );

  zsr_reload_headers u_headers (
    .clk                  (clk),
    .rst_n                (rst_n),
    .op_valid             (op_valid),
    .op_tb_index          (op_tb_index),
    .rl_hdr_valid         (rl_hdr_valid),
    .rl_hdr               (rl_hdr),
    .block_done           (block_done),
    .block_load           (block_load),
    .next_block_plane     (next_block_plane),
    .next_block_first_end (next_block_first_end),
    .block_valid          (block_valid),
    .block_entry          (block_entry),
    .block_index          (block_index),
    .block_plane          (block_plane),
    .block_width          (block_width),
    .block_stencil_raw    (block_stencil_raw),
    .block_stencil        (block_stencil),
    .block_row_bytes      (block_row_bytes),
    .block_last           (block_last)
  );

  zsr_unpack u_unpack (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .advance              (advance),
    .block_load           (block_load),
    .next_block_plane     (next_block_plane),
    .next_block_first_end (next_block_first_end),
    .block_valid          (block_valid),
    .block_entry          (block_entry),
    .block_index          (block_index),
    .block_plane          (block_plane),
    .block_width          (block_width),
    .block_stencil_raw    (block_stencil_raw),
    .block_stencil        (block_stencil),
    .block_row_bytes      (block_row_bytes),
    .block_last           (block_last),
    .block_done           (block_done),
    .window               (window),
    .window_count         (window_count),
    .consume              (consume),
    .plane_issue          (plane_issue),
    .plane_step           (plane_step),
    .plane_row            (plane_row),
    .row_valid            (row_valid),
    .row_raw              (row_raw),
    .row_fields           (row_fields),
    .row_stencil          (row_stencil),
    .row_address          (row_address),
    .row_last             (row_last)
  );

  zsr_rebuild u_rebuild (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .plane_issue    (plane_issue),
    .plane          (window[71:0]),
    .plane_step     (plane_step),
    .plane_row      (plane_row),
    .row_valid      (row_valid),
    .row_raw        (row_raw),
    .row_fields     (row_fields),
    .row_stencil    (row_stencil),
    .row_address    (row_address),
    .row_last       (row_last),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_address (sample_address),
    .sample_last    (sample_last)
  );

  zsr_tb_writer u_tb_writer (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .advance        (advance),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_address (sample_address),
    .sample_last    (sample_last),
    .tb_wr_valid    (tb_wr_valid),
    .tb_wr_ready    (tb_wr_ready),
    .tb_wr_addr     (tb_wr_addr),
    .tb_wr_data     (tb_wr_data),
    .landed_valid   (landed_valid)
  );

endmodule
