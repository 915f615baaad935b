module zsr_top #(
  parameter SLOTS = 32
) (
  input  wire         clk,
  input  wire         pclk,
  input  wire         rst_n,
  input  wire         presetn,
  input  wire         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // the top's own chain inputs are connected by scan insertion
  input  wire [11:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [11:0]  scan_out,

  output wire         tb0_rd_req_valid,
  input  wire         tb0_rd_req_ready,
  output wire [8:0]   tb0_rd_req_addr,
  input  wire         tb0_rd_valid,
  output wire         tb0_rd_ready,
  input  wire [255:0] tb0_rd_data,
  output wire         tb0_wr_valid,
  input  wire         tb0_wr_ready,
  output wire [8:0]   tb0_wr_addr,
  output wire [255:0] tb0_wr_data,

  output wire         tb1_rd_req_valid,
  input  wire         tb1_rd_req_ready,
  output wire [8:0]   tb1_rd_req_addr,
  input  wire         tb1_rd_valid,
  output wire         tb1_rd_ready,
  input  wire [255:0] tb1_rd_data,
  output wire         tb1_wr_valid,
  input  wire         tb1_wr_ready,
  output wire [8:0]   tb1_wr_addr,
  output wire [255:0] tb1_wr_data,

  output wire         tb2_rd_req_valid,
  input  wire         tb2_rd_req_ready,
  output wire [8:0]   tb2_rd_req_addr,
  input  wire         tb2_rd_valid,
  output wire         tb2_rd_ready,
  input  wire [255:0] tb2_rd_data,
  output wire         tb2_wr_valid,
  input  wire         tb2_wr_ready,
  output wire [8:0]   tb2_wr_addr,
  output wire [255:0] tb2_wr_data,

  output wire         tb3_rd_req_valid,
  input  wire         tb3_rd_req_ready,
  output wire [8:0]   tb3_rd_req_addr,
  input  wire         tb3_rd_valid,
  output wire         tb3_rd_ready,
  input  wire [255:0] tb3_rd_data,
  output wire         tb3_wr_valid,
  input  wire         tb3_wr_ready,
  output wire [8:0]   tb3_wr_addr,
  output wire [255:0] tb3_wr_data,

  output wire         rs_ready,
  input  wire         rs_issue_valid,
  input  wire [6:0]   rs_issue_slot,
  input  wire         rs_retire_valid,
  input  wire [6:0]   rs_retire_slot,
  output wire         rs_release_valid,
  output wire [6:0]   rs_release_slot,

  input  wire         cmd_valid,
  output wire         cmd_ready,
  input  wire         cmd_op,
  input  wire [6:0]   cmd_slot,
  input  wire [3:0]   cmd_tb_index,
  input  wire [34:0]  cmd_addr,
  output wire         cmd_done_valid,
  output wire         cmd_done_op,
  output wire [6:0]   cmd_done_slot,
  output wire         cmd_done_error,

  output wire         axi_awvalid,
  input  wire         axi_awready,
  output wire [3:0]   axi_awid,
  output wire [39:0]  axi_awaddr,
  output wire [7:0]   axi_awlen,
  output wire         axi_wvalid,
  input  wire         axi_wready,
  output wire [255:0] axi_wdata,
  output wire         axi_wlast,
  input  wire         axi_bvalid,
  output wire         axi_bready,
  input  wire [3:0]   axi_bid,
  input  wire [1:0]   axi_bresp,
  output wire         axi_arvalid,
  input  wire         axi_arready,
  output wire [3:0]   axi_arid,
  output wire [39:0]  axi_araddr,
  output wire [7:0]   axi_arlen,
  input  wire         axi_rvalid,
  output wire         axi_rready,
  input  wire [3:0]   axi_rid,
  input  wire [255:0] axi_rdata,
  input  wire [1:0]   axi_rresp,
  input  wire         axi_rlast,

  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [11:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr
);

  // reset synchronizers
  wire core_rst_n;
  wire apb_rst_n;

  zsr_reset_sync u_core_reset_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  zsr_reset_sync u_apb_reset_sync (
    .clk    (pclk),
    .arst_n (presetn),
    .rst_n  (apb_rst_n)
  );

  // partition resets
  // Each partition takes its reset from a stage of its own beside its rst_n
  // pin, because the core reset would otherwise cross the whole die inside
  // the partition's input budget. Assertion stays asynchronous, and every
  // partition leaves reset two cycles after the top's own logic.
  wire [4:0] partition_rst_n;

  genvar part;
  generate
    for (part = 0; part < 5; part = part + 1) begin : g_partition_reset
      zsr_reset_sync u_reset (
        .clk    (clk),
        .arst_n (core_rst_n),
        .rst_n  (partition_rst_n[part])
      );
    end
  endgenerate

  // lane links
  wire         l0_sv_valid;
  wire [127:0] l0_sv_data;
  wire         l0_sv_hdr_valid;
  wire [15:0]  l0_sv_hdr;
  wire         l0_sv_credit;
  wire         l0_rl_valid;
  wire [127:0] l0_rl_data;
  wire         l0_rl_hdr_valid;
  wire [15:0]  l0_rl_hdr;
  wire         l0_rl_credit;
  wire         l0_op_valid;
  wire         l0_op_code;
  wire [3:0]   l0_op_tb_index;
  wire         l0_done_valid;
  wire         l0_done_code;

  wire         l1_sv_valid;
  wire [127:0] l1_sv_data;
  wire         l1_sv_hdr_valid;
  wire [15:0]  l1_sv_hdr;
  wire         l1_sv_credit;
  wire         l1_rl_valid;
  wire [127:0] l1_rl_data;
  wire         l1_rl_hdr_valid;
  wire [15:0]  l1_rl_hdr;
  wire         l1_rl_credit;
  wire         l1_op_valid;
  wire         l1_op_code;
  wire [3:0]   l1_op_tb_index;
  wire         l1_done_valid;
  wire         l1_done_code;

  wire         l2_sv_valid;
  wire [127:0] l2_sv_data;
  wire         l2_sv_hdr_valid;
  wire [15:0]  l2_sv_hdr;
  wire         l2_sv_credit;
  wire         l2_rl_valid;
  wire [127:0] l2_rl_data;
  wire         l2_rl_hdr_valid;
  wire [15:0]  l2_rl_hdr;
  wire         l2_rl_credit;
  wire         l2_op_valid;
  wire         l2_op_code;
  wire [3:0]   l2_op_tb_index;
  wire         l2_done_valid;
  wire         l2_done_code;

  wire         l3_sv_valid;
  wire [127:0] l3_sv_data;
  wire         l3_sv_hdr_valid;
  wire [15:0]  l3_sv_hdr;
  wire         l3_sv_credit;
  wire         l3_rl_valid;
  wire [127:0] l3_rl_data;
  wire         l3_rl_hdr_valid;
  wire [15:0]  l3_rl_hdr;
  wire         l3_rl_credit;
  wire         l3_op_valid;
  wire         l3_op_code;
  wire [3:0]   l3_op_tb_index;
  wire         l3_done_valid;
  wire         l3_done_code;

  // stream command and register port
  wire         st_cmd_valid;
  wire         st_cmd_ready;
  wire         st_cmd_op;
  wire [34:0]  st_cmd_addr;
  wire         st_done_valid;
  wire         st_done_op;
  wire         st_done_error;
  wire [5:0]   st_reg_addr;
  wire [31:0]  st_reg_rd_data;

  // constant partition outputs
  // These pins are tied inside their partitions and have no timing arc in
  // the views, so the top's repair never drives a wire from them. The top
  // ties the same constants beside their loads and leaves the pins open.
  // Stream register reads keep bits 15:0, the width of a stream register.
  // verilator lint_off UNUSEDSIGNAL
  wire [1:0]   l0_sv_hdr_open;
  wire [1:0]   l1_sv_hdr_open;
  wire [1:0]   l2_sv_hdr_open;
  wire [1:0]   l3_sv_hdr_open;
  wire [3:0]   stream_awid_open;
  wire [4:0]   stream_awaddr_open;
  wire [1:0]   stream_arid_open;
  wire [4:0]   stream_araddr_open;
  wire [15:0]  stream_reg_rd_data_open;
  // verilator lint_on UNUSEDSIGNAL

  assign l0_sv_hdr[7:6] = 2'b00;
  assign l1_sv_hdr[7:6] = 2'b00;
  assign l2_sv_hdr[7:6] = 2'b00;
  assign l3_sv_hdr[7:6] = 2'b00;
  assign axi_awid = 4'd0;
  assign axi_awaddr[4:0] = 5'd0;
  assign axi_arid[3:2] = 2'd0;
  assign axi_araddr[4:0] = 5'd0;
  assign st_reg_rd_data[31:16] = 16'd0;

  // the top's own chains are stitched by the flow
  assign scan_out[10] = 1'b0;
  assign scan_out[11] = 1'b0;

  zsr_lane u_lane0 (
    .clk             (clk),
    .rst_n           (partition_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1:0]),
    .scan_out        (scan_out[1:0]),
    .tb_rd_req_valid (tb0_rd_req_valid),
    .tb_rd_req_ready (tb0_rd_req_ready),
    .tb_rd_req_addr  (tb0_rd_req_addr),
    .tb_rd_valid     (tb0_rd_valid),
    .tb_rd_ready     (tb0_rd_ready),
    .tb_rd_data      (tb0_rd_data),
    .tb_wr_valid     (tb0_wr_valid),
    .tb_wr_ready     (tb0_wr_ready),
    .tb_wr_addr      (tb0_wr_addr),
    .tb_wr_data      (tb0_wr_data),
    .op_valid        (l0_op_valid),
    .op_code         (l0_op_code),
    .op_tb_index     (l0_op_tb_index),
    .done_valid      (l0_done_valid),
    .done_code       (l0_done_code),
    .sv_valid        (l0_sv_valid),
    .sv_data         (l0_sv_data),
    .sv_hdr_valid    (l0_sv_hdr_valid),
    .sv_hdr          ({l0_sv_hdr[15:8], l0_sv_hdr_open, l0_sv_hdr[5:0]}),
    .sv_credit       (l0_sv_credit),
    .rl_valid        (l0_rl_valid),
    .rl_data         (l0_rl_data),
    .rl_hdr_valid    (l0_rl_hdr_valid),
    .rl_hdr          (l0_rl_hdr),
    .rl_credit       (l0_rl_credit)
  );

  zsr_lane u_lane1 (
    .clk             (clk),
    .rst_n           (partition_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:2]),
    .scan_out        (scan_out[3:2]),
    .tb_rd_req_valid (tb1_rd_req_valid),
    .tb_rd_req_ready (tb1_rd_req_ready),
    .tb_rd_req_addr  (tb1_rd_req_addr),
    .tb_rd_valid     (tb1_rd_valid),
    .tb_rd_ready     (tb1_rd_ready),
    .tb_rd_data      (tb1_rd_data),
    .tb_wr_valid     (tb1_wr_valid),
    .tb_wr_ready     (tb1_wr_ready),
    .tb_wr_addr      (tb1_wr_addr),
    .tb_wr_data      (tb1_wr_data),
    .op_valid        (l1_op_valid),
    .op_code         (l1_op_code),
    .op_tb_index     (l1_op_tb_index),
    .done_valid      (l1_done_valid),
    .done_code       (l1_done_code),
    .sv_valid        (l1_sv_valid),
    .sv_data         (l1_sv_data),
    .sv_hdr_valid    (l1_sv_hdr_valid),
    .sv_hdr          ({l1_sv_hdr[15:8], l1_sv_hdr_open, l1_sv_hdr[5:0]}),
    .sv_credit       (l1_sv_credit),
    .rl_valid        (l1_rl_valid),
    .rl_data         (l1_rl_data),
    .rl_hdr_valid    (l1_rl_hdr_valid),
    .rl_hdr          (l1_rl_hdr),
    .rl_credit       (l1_rl_credit)
  );

  zsr_lane u_lane2 (
    .clk             (clk),
    .rst_n           (partition_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5:4]),
    .scan_out        (scan_out[5:4]),
    .tb_rd_req_valid (tb2_rd_req_valid),
    .tb_rd_req_ready (tb2_rd_req_ready),
    .tb_rd_req_addr  (tb2_rd_req_addr),
    .tb_rd_valid     (tb2_rd_valid),
    .tb_rd_ready     (tb2_rd_ready),
    .tb_rd_data      (tb2_rd_data),
    .tb_wr_valid     (tb2_wr_valid),
    .tb_wr_ready     (tb2_wr_ready),
    .tb_wr_addr      (tb2_wr_addr),
    .tb_wr_data      (tb2_wr_data),
    .op_valid        (l2_op_valid),
    .op_code         (l2_op_code),
    .op_tb_index     (l2_op_tb_index),
    .done_valid      (l2_done_valid),
    .done_code       (l2_done_code),
    .sv_valid        (l2_sv_valid),
    .sv_data         (l2_sv_data),
    .sv_hdr_valid    (l2_sv_hdr_valid),
    .sv_hdr          ({l2_sv_hdr[15:8], l2_sv_hdr_open, l2_sv_hdr[5:0]}),
    .sv_credit       (l2_sv_credit),
    .rl_valid        (l2_rl_valid),
    .rl_data         (l2_rl_data),
    .rl_hdr_valid    (l2_rl_hdr_valid),
    .rl_hdr          (l2_rl_hdr),
    .rl_credit       (l2_rl_credit)
  );

  zsr_lane u_lane3 (
    .clk             (clk),
    .rst_n           (partition_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:6]),
    .scan_out        (scan_out[7:6]),
    .tb_rd_req_valid (tb3_rd_req_valid),
    .tb_rd_req_ready (tb3_rd_req_ready),
    .tb_rd_req_addr  (tb3_rd_req_addr),
    .tb_rd_valid     (tb3_rd_valid),
    .tb_rd_ready     (tb3_rd_ready),
    .tb_rd_data      (tb3_rd_data),
    .tb_wr_valid     (tb3_wr_valid),
    .tb_wr_ready     (tb3_wr_ready),
    .tb_wr_addr      (tb3_wr_addr),
    .tb_wr_data      (tb3_wr_data),
    .op_valid        (l3_op_valid),
    .op_code         (l3_op_code),
    .op_tb_index     (l3_op_tb_index),
    .done_valid      (l3_done_valid),
    .done_code       (l3_done_code),
    .sv_valid        (l3_sv_valid),
    .sv_data         (l3_sv_data),
    .sv_hdr_valid    (l3_sv_hdr_valid),
    .sv_hdr          ({l3_sv_hdr[15:8], l3_sv_hdr_open, l3_sv_hdr[5:0]}),
    .sv_credit       (l3_sv_credit),
    .rl_valid        (l3_rl_valid),
    .rl_data         (l3_rl_data),
    .rl_hdr_valid    (l3_rl_hdr_valid),
    .rl_hdr          (l3_rl_hdr),
    .rl_credit       (l3_rl_credit)
  );

  zsr_stream u_stream (
    .clk             (clk),
    .rst_n           (partition_rst_n[4]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[9:8]),
    .scan_out        (scan_out[9:8]),
    .l0_sv_valid     (l0_sv_valid),
    .l0_sv_data      (l0_sv_data),
    .l0_sv_hdr_valid (l0_sv_hdr_valid),
    .l0_sv_hdr       (l0_sv_hdr),
    .l0_sv_credit    (l0_sv_credit),
    .l0_rl_valid     (l0_rl_valid),
    .l0_rl_data      (l0_rl_data),
    .l0_rl_hdr_valid (l0_rl_hdr_valid),
    .l0_rl_hdr       (l0_rl_hdr),
    .l0_rl_credit    (l0_rl_credit),
    .l1_sv_valid     (l1_sv_valid),
    .l1_sv_data      (l1_sv_data),
    .l1_sv_hdr_valid (l1_sv_hdr_valid),
    .l1_sv_hdr       (l1_sv_hdr),
    .l1_sv_credit    (l1_sv_credit),
    .l1_rl_valid     (l1_rl_valid),
    .l1_rl_data      (l1_rl_data),
    .l1_rl_hdr_valid (l1_rl_hdr_valid),
    .l1_rl_hdr       (l1_rl_hdr),
    .l1_rl_credit    (l1_rl_credit),
    .l2_sv_valid     (l2_sv_valid),
    .l2_sv_data      (l2_sv_data),
    .l2_sv_hdr_valid (l2_sv_hdr_valid),
    .l2_sv_hdr       (l2_sv_hdr),
    .l2_sv_credit    (l2_sv_credit),
    .l2_rl_valid     (l2_rl_valid),
    .l2_rl_data      (l2_rl_data),
    .l2_rl_hdr_valid (l2_rl_hdr_valid),
    .l2_rl_hdr       (l2_rl_hdr),
    .l2_rl_credit    (l2_rl_credit),
    .l3_sv_valid     (l3_sv_valid),
    .l3_sv_data      (l3_sv_data),
    .l3_sv_hdr_valid (l3_sv_hdr_valid),
    .l3_sv_hdr       (l3_sv_hdr),
    .l3_sv_credit    (l3_sv_credit),
    .l3_rl_valid     (l3_rl_valid),
    .l3_rl_data      (l3_rl_data),
    .l3_rl_hdr_valid (l3_rl_hdr_valid),
    .l3_rl_hdr       (l3_rl_hdr),
    .l3_rl_credit    (l3_rl_credit),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awid        (stream_awid_open),
    .axi_awaddr      ({axi_awaddr[39:5], stream_awaddr_open}),
    .axi_awlen       (axi_awlen),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bid         (axi_bid),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        ({stream_arid_open, axi_arid[1:0]}),
    .axi_araddr      ({axi_araddr[39:5], stream_araddr_open}),
    .axi_arlen       (axi_arlen),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .st_cmd_valid    (st_cmd_valid),
    .st_cmd_ready    (st_cmd_ready),
    .st_cmd_op       (st_cmd_op),
    .st_cmd_addr     (st_cmd_addr),
    .st_done_valid   (st_done_valid),
    .st_done_op      (st_done_op),
    .st_done_error   (st_done_error),
    .st_reg_addr     (st_reg_addr),
    .st_reg_rd_data  ({stream_reg_rd_data_open, st_reg_rd_data[15:0]})
  );

  // interlock
  wire [SLOTS*12-1:0] counts;
  wire [SLOTS-1:0]    zeros;
  wire                check_valid;
  wire [6:0]          check_slot;
  wire                error_retire_zero;
  wire                error_issue_max;
  wire                error_event_range;

  zsr_interlock #(.SLOTS(SLOTS)) u_interlock (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .rs_ready          (rs_ready),
    .rs_issue_valid    (rs_issue_valid),
    .rs_issue_slot     (rs_issue_slot),
    .rs_retire_valid   (rs_retire_valid),
    .rs_retire_slot    (rs_retire_slot),
    .counts            (counts),
    .zeros             (zeros),
    .check_valid       (check_valid),
    .check_slot        (check_slot),
    .error_retire_zero (error_retire_zero),
    .error_issue_max   (error_issue_max),
    .error_slot_range  (error_event_range)
  );

  // command queues
  wire        save_pop;
  wire        save_head_valid;
  wire [6:0]  save_head_slot;
  wire [3:0]  save_head_tb_index;
  wire [34:0] save_head_addr;
  wire        save_head_in_range;
  wire        save_head_first;
  wire        save_head_ordered;
  wire        reload_pop;
  wire        reload_head_valid;
  wire [6:0]  reload_head_slot;
  wire [3:0]  reload_head_tb_index;
  wire [34:0] reload_head_addr;
  wire        reload_head_in_range;
  wire        reload_head_first;
  wire        reload_head_ordered;
  wire [3:0]  queued;
  wire [16:0] queue_held_valid;
  wire [16:0] queue_held_op;
  wire [118:0] queue_held_slot;

  zsr_cmd_queue #(.SLOTS(SLOTS)) u_cmd_queue (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .cmd_valid            (cmd_valid),
    .cmd_ready            (cmd_ready),
    .cmd_op               (cmd_op),
    .cmd_slot             (cmd_slot),
    .cmd_tb_index         (cmd_tb_index),
    .cmd_addr             (cmd_addr),
    .save_pop             (save_pop),
    .save_head_valid      (save_head_valid),
    .save_head_slot       (save_head_slot),
    .save_head_tb_index   (save_head_tb_index),
    .save_head_addr       (save_head_addr),
    .save_head_in_range   (save_head_in_range),
    .save_head_first      (save_head_first),
    .save_head_ordered    (save_head_ordered),
    .reload_pop           (reload_pop),
    .reload_head_valid    (reload_head_valid),
    .reload_head_slot     (reload_head_slot),
    .reload_head_tb_index (reload_head_tb_index),
    .reload_head_addr     (reload_head_addr),
    .reload_head_in_range (reload_head_in_range),
    .reload_head_first    (reload_head_first),
    .reload_head_ordered  (reload_head_ordered),
    .queued               (queued),
    .held_valid           (queue_held_valid),
    .held_op              (queue_held_op),
    .held_slot            (queue_held_slot)
  );

  // sequencer
  wire        op_valid;
  wire        op_code;
  wire [3:0]  op_tb_index;
  wire [6:0]  lookup_slot;
  wire        select_save_pending;
  wire        select_reload_held;
  wire [3:0]  saves_in_flight;
  wire [3:0]  reloads_in_flight;
  wire        error_issue_held;
  wire        error_axi_write;
  wire        error_axi_read;
  wire        error_command_range;
  wire        lane0_done_valid;
  wire        lane0_done_code;
  wire        lane1_done_valid;
  wire        lane1_done_code;
  wire        lane2_done_valid;
  wire        lane2_done_code;
  wire        lane3_done_valid;
  wire        lane3_done_code;

  reg         stream_done_valid;
  reg         stream_done_op;
  reg         stream_done_error;

  zsr_sequencer #(.SLOTS(SLOTS)) u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .save_head_valid      (save_head_valid),
    .save_head_slot       (save_head_slot),
    .save_head_tb_index   (save_head_tb_index),
    .save_head_addr       (save_head_addr),
    .save_head_in_range   (save_head_in_range),
    .save_head_first      (save_head_first),
    .save_head_ordered    (save_head_ordered),
    .save_pop             (save_pop),
    .reload_head_valid    (reload_head_valid),
    .reload_head_slot     (reload_head_slot),
    .reload_head_tb_index (reload_head_tb_index),
    .reload_head_addr     (reload_head_addr),
    .reload_head_in_range (reload_head_in_range),
    .reload_head_first    (reload_head_first),
    .reload_head_ordered  (reload_head_ordered),
    .reload_pop           (reload_pop),
    .queue_held_valid     (queue_held_valid),
    .queue_held_op        (queue_held_op),
    .queue_held_slot      (queue_held_slot),
    .zeros                (zeros),
    .check_valid          (check_valid),
    .check_slot           (check_slot),
    .select_slot          (lookup_slot),
    .select_save_pending  (select_save_pending),
    .select_reload_held   (select_reload_held),
    .op_valid             (op_valid),
    .op_code              (op_code),
    .op_tb_index          (op_tb_index),
    .lane_done_valid      ({lane3_done_valid, lane2_done_valid, lane1_done_valid, lane0_done_valid}),
    .lane_done_code       ({lane3_done_code, lane2_done_code, lane1_done_code, lane0_done_code}),
    .st_cmd_valid         (st_cmd_valid),
    .st_cmd_ready         (st_cmd_ready),
    .st_cmd_op            (st_cmd_op),
    .st_cmd_addr          (st_cmd_addr),
    .st_done_valid        (stream_done_valid),
    .st_done_op           (stream_done_op),
    .st_done_error        (stream_done_error),
    .rs_release_valid     (rs_release_valid),
    .rs_release_slot      (rs_release_slot),
    .cmd_done_valid       (cmd_done_valid),
    .cmd_done_op          (cmd_done_op),
    .cmd_done_slot        (cmd_done_slot),
    .cmd_done_error       (cmd_done_error),
    .saves_in_flight      (saves_in_flight),
    .reloads_in_flight    (reloads_in_flight),
    .error_issue_held     (error_issue_held),
    .error_axi_write      (error_axi_write),
    .error_axi_read       (error_axi_read),
    .error_slot_range     (error_command_range)
  );

  // register stages between the sequencer and every lane: one for the
  // ops, two for the completions
  // Each stage takes its lane's reset, since the core reset reached lane 3's
  // stage 900 ps after its synchronizer. The stream unit leaves reset with
  // the lanes, so the sequencer starts nothing while the stages are held.
  zsr_lane_stage u_lane_stage0 (
    .clk            (clk),
    .rst_n          (partition_rst_n[0]),
    .op_valid_in    (op_valid),
    .op_code_in     (op_code),
    .op_tb_index_in (op_tb_index),
    .op_valid       (l0_op_valid),
    .op_code        (l0_op_code),
    .op_tb_index    (l0_op_tb_index),
    .done_valid_in  (l0_done_valid),
    .done_code_in   (l0_done_code),
    .done_valid     (lane0_done_valid),
    .done_code      (lane0_done_code)
  );

  zsr_lane_stage u_lane_stage1 (
    .clk            (clk),
    .rst_n          (partition_rst_n[1]),
    .op_valid_in    (op_valid),
    .op_code_in     (op_code),
    .op_tb_index_in (op_tb_index),
    .op_valid       (l1_op_valid),
    .op_code        (l1_op_code),
    .op_tb_index    (l1_op_tb_index),
    .done_valid_in  (l1_done_valid),
    .done_code_in   (l1_done_code),
    .done_valid     (lane1_done_valid),
    .done_code      (lane1_done_code)
  );

  zsr_lane_stage u_lane_stage2 (
    .clk            (clk),
    .rst_n          (partition_rst_n[2]),
    .op_valid_in    (op_valid),
    .op_code_in     (op_code),
    .op_tb_index_in (op_tb_index),
    .op_valid       (l2_op_valid),
    .op_code        (l2_op_code),
    .op_tb_index    (l2_op_tb_index),
    .done_valid_in  (l2_done_valid),
    .done_code_in   (l2_done_code),
    .done_valid     (lane2_done_valid),
    .done_code      (lane2_done_code)
  );

  zsr_lane_stage u_lane_stage3 (
    .clk            (clk),
    .rst_n          (partition_rst_n[3]),
    .op_valid_in    (op_valid),
    .op_code_in     (op_code),
    .op_tb_index_in (op_tb_index),
    .op_valid       (l3_op_valid),
    .op_code        (l3_op_code),
    .op_tb_index    (l3_op_tb_index),
    .done_valid_in  (l3_done_valid),
    .done_code_in   (l3_done_code),
    .done_valid     (lane3_done_valid),
    .done_code      (lane3_done_code)
  );

  // stream done register
  always @(posedge clk) begin
    if (!core_rst_n) begin
      stream_done_valid <= 1'b0;
      stream_done_op <= 1'b0;
      stream_done_error <= 1'b0;
    end else begin
      stream_done_valid <= st_done_valid;
      stream_done_op <= st_done_op;
      stream_done_error <= st_done_error;
    end
  end

  // aPB crossing
  wire        req;
  wire [8:2]  hold_index;
  wire [6:0]  hold_wdata;
  wire        hold_write;
  wire        ack;
  wire        core_up;
  wire [31:0] core_rdata;

  zsr_apb_slave u_apb_slave (
    .pclk        (pclk),
    .prst_n      (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .hold_index  (hold_index),
    .hold_wdata  (hold_wdata),
    .hold_write  (hold_write),
    .ack         (ack),
    .core_up     (core_up),
    .core_rdata  (core_rdata)
  );

  zsr_apb_core #(.SLOTS(SLOTS)) u_apb_core (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .req                 (req),
    .hold_index          (hold_index),
    .hold_wdata          (hold_wdata),
    .hold_write          (hold_write),
    .ack                 (ack),
    .core_up             (core_up),
    .rdata               (core_rdata),
    .queued              (queued),
    .saves_in_flight     (saves_in_flight),
    .reloads_in_flight   (reloads_in_flight),
    .error_set           ({error_event_range | error_command_range, error_axi_read, error_axi_write, error_issue_held, error_issue_max, error_retire_zero}),
    .lookup_slot         (lookup_slot),
    .counts              (counts),
    .select_save_pending (select_save_pending),
    .select_reload_held  (select_reload_held),
    .cmd_done_valid      (cmd_done_valid),
    .cmd_done_op         (cmd_done_op),
    .st_reg_addr         (st_reg_addr),
    .st_reg_rd_data      (st_reg_rd_data)
  );

endmodule
