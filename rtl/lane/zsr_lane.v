module zsr_lane (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [1:0]   scan_in,
  output wire [1:0]   scan_out,
  output wire         tb_rd_req_valid,
  input  wire         tb_rd_req_ready,
  output wire [8:0]   tb_rd_req_addr,
  input  wire         tb_rd_valid,
  output wire         tb_rd_ready,
  input  wire [255:0] tb_rd_data,
  output wire         tb_wr_valid,
  input  wire         tb_wr_ready,
  output wire [8:0]   tb_wr_addr,
  output wire [255:0] tb_wr_data,
  input  wire         op_valid,
  input  wire         op_code,
  input  wire [3:0]   op_tb_index,
  output wire         done_valid,
  output wire         done_code,
  output wire         sv_valid,
  output wire [127:0] sv_data,
  output wire         sv_hdr_valid,
  output wire [15:0]  sv_hdr,
  input  wire         sv_credit,
  input  wire         rl_valid,
  input  wire [127:0] rl_data,
  input  wire         rl_hdr_valid,
  input  wire [15:0]  rl_hdr,
  output wire         rl_credit
);

  // op register
  reg       save_op;
  reg       reload_op;
  reg [3:0] op_index;

  always @(posedge clk) begin
    if (!rst_n) begin
      save_op   <= 1'b0;
      reload_op <= 1'b0;
      op_index  <= 4'd0;
    end else begin
      save_op   <= op_valid & ~op_code;
      reload_op <= op_valid & op_code;
      op_index  <= op_tb_index;
    end
  end

  // save path
  wire read_done_valid;

  zsr_lane_save u_save (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .op_valid        (save_op),
    .op_tb_index     (op_index),
    .read_done_valid (read_done_valid),
    .tb_rd_req_valid (tb_rd_req_valid),
    .tb_rd_req_ready (tb_rd_req_ready),
    .tb_rd_req_addr  (tb_rd_req_addr),
    .tb_rd_valid     (tb_rd_valid),
    .tb_rd_ready     (tb_rd_ready),
    .tb_rd_data      (tb_rd_data),
    .sv_valid        (sv_valid),
    .sv_data         (sv_data),
    .sv_hdr_valid    (sv_hdr_valid),
    .sv_hdr          (sv_hdr),
    .sv_credit       (sv_credit)
  );

  // reload path
  wire landed_valid;

  zsr_lane_reload u_reload (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .op_valid     (reload_op),
    .op_tb_index  (op_index),
    .landed_valid (landed_valid),
    .rl_valid     (rl_valid),
    .rl_data      (rl_data),
    .rl_hdr_valid (rl_hdr_valid),
    .rl_hdr       (rl_hdr),
    .rl_credit    (rl_credit),
    .tb_wr_valid  (tb_wr_valid),
    .tb_wr_ready  (tb_wr_ready),
    .tb_wr_addr   (tb_wr_addr),
    .tb_wr_data   (tb_wr_data)
  );

  // A reload done that meets a save done goes out one cycle later.
  reg done_valid_reg;
  reg done_code_reg;
  reg reload_waiting;

  always @(posedge clk) begin
    if (!rst_n) begin
      done_valid_reg <= 1'b0;
      done_code_reg  <= 1'b0;
      reload_waiting <= 1'b0;
    end else begin
      done_valid_reg <= read_done_valid | landed_valid | reload_waiting;
      done_code_reg  <= !read_done_valid;
      reload_waiting <= read_done_valid & (landed_valid | reload_waiting);
    end
  end

  assign done_valid = done_valid_reg;
  assign done_code  = done_code_reg;

  // chains are stitched by the flow
  assign scan_out = 2'b00;

endmodule
