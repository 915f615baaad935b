`timescale 1ns/1ps

module zsr_tb;

  localparam logic [11:0] REG_ID                = 12'h000;
  localparam logic [11:0] REG_STATUS            = 12'h004;
  localparam logic [11:0] REG_ERROR             = 12'h008;
  localparam logic [11:0] REG_SLOT_SELECT       = 12'h010;
  localparam logic [11:0] REG_SLOT_STATUS       = 12'h014;
  localparam logic [11:0] REG_SAVES_DONE        = 12'h018;
  localparam logic [11:0] REG_RELOADS_DONE      = 12'h01C;
  localparam logic [11:0] REG_CONFIG            = 12'h020;
  localparam logic [11:0] REG_STREAM_STATUS     = 12'h100;
  localparam logic [11:0] REG_LAST_SAVE_BEATS   = 12'h104;
  localparam logic [11:0] REG_LAST_RELOAD_BEATS = 12'h108;

  localparam logic [31:0] ID_VALUE = 32'h5A53_5201;

  localparam int ERR_RETIRE_ZERO = 0;
  localparam int ERR_ISSUE_MAX   = 1;
  localparam int ERR_ISSUE_HELD  = 2;
  localparam int ERR_AXI_WRITE   = 3;
  localparam int ERR_AXI_READ    = 4;
  localparam int ERR_SLOT_RANGE  = 5;

  localparam logic SAVE   = 1'b0;
  localparam logic RELOAD = 1'b1;

  // tile regions are 136 beats apart, so a 129-beat tile never reaches the next one
  localparam logic [34:0] REGION_BASE   = 35'h0_0080_0000;
  localparam int          REGION_STRIDE = 136;

  class command_record;
    int          seq;
    logic        op = '0;
    logic [6:0]  slot = '0;
    logic [3:0]  entry = '0;
    logic [34:0] addr = '0;
    int          tile;
    int          beats;
    int          bursts;
    logic        out_of_range = '0;
    logic        expect_error = '0;
    longint      accept_cycle;
    logic        done = '0;
    logic        lost = '0;
    longint      done_cycle;
    longint      w_total_done;
    longint      r_total_done;
    int          aw_beats;
    int          w_beats;
    longint      w_first;
    int          b_count;
    logic        header_read = '0;
    int          ar_beats;
    longint      ar_payload_first;
    int          id;
    int          r_beats;
    longint      r_first;
    longint      r_payload_first;
    longint      r_last;
    int          latency;
    logic        first_read_seen = '0;
    int          reads_req [4];
    int          reads_data [4];
    int          writes [4];
    logic [31:0] written [4] = '{default: '0};
  endclass

  // clocks and resets
  real    period_ns;
  logic   clk;
  logic   pclk;
  logic   rst_n;
  logic   presetn;
  logic   reset_applied;
  wire    environment_rst_n;
  longint cycle;
  int     slots;
  string  test_name;

  initial begin
    period_ns = 0.937;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts off the clk grid, and 5 ns against 0.937 ns never lines up again
  initial begin
    pclk = 1'b0;
    #1.713;
    forever #2.5 pclk = ~pclk;
  end

  assign environment_rst_n = rst_n && reset_applied;

  // tile buffer
  wire  [3:0]        tb_rd_req_valid;
  wire  [3:0]        tb_rd_req_ready;
  wire  [3:0][8:0]   tb_rd_req_addr;
  wire  [3:0]        tb_rd_valid;
  wire  [3:0]        tb_rd_ready;
  wire  [3:0][255:0] tb_rd_data;
  wire  [3:0]        tb_wr_valid;
  wire  [3:0]        tb_wr_ready;
  wire  [3:0][8:0]   tb_wr_addr;
  wire  [3:0][255:0] tb_wr_data;

  // raster events
  wire               rs_ready;
  wire               rs_issue_valid;
  wire  [6:0]        rs_issue_slot;
  wire               rs_retire_valid;
  wire  [6:0]        rs_retire_slot;
  wire               rs_release_valid;
  wire  [6:0]        rs_release_slot;

  // commands
  logic              cmd_valid;
  wire               cmd_ready;
  logic              cmd_op;
  logic [6:0]        cmd_slot;
  logic [3:0]        cmd_tb_index;
  logic [34:0]       cmd_addr;
  wire               cmd_done_valid;
  wire               cmd_done_op;
  wire  [6:0]        cmd_done_slot;
  wire               cmd_done_error;

  // axi
  wire               axi_awvalid;
  wire               axi_awready;
  wire  [3:0]        axi_awid;
  wire  [39:0]       axi_awaddr;
  wire  [7:0]        axi_awlen;
  wire               axi_wvalid;
  wire               axi_wready;
  wire  [255:0]      axi_wdata;
  wire               axi_wlast;
  wire               axi_bvalid;
  wire               axi_bready;
  wire  [3:0]        axi_bid;
  wire  [1:0]        axi_bresp;
  wire               axi_arvalid;
  wire               axi_arready;
  wire  [3:0]        axi_arid;
  wire  [39:0]       axi_araddr;
  wire  [7:0]        axi_arlen;
  wire               axi_rvalid;
  wire               axi_rready;
  wire  [3:0]        axi_rid;
  wire  [255:0]      axi_rdata;
  wire  [1:0]        axi_rresp;
  wire               axi_rlast;

  // apb
  wire               apb_psel;
  wire               apb_penable;
  wire               apb_pwrite;
  wire  [11:0]       apb_paddr;
  wire  [31:0]       apb_pwdata;
  wire  [31:0]       apb_prdata;
  wire               apb_pready;
  wire               apb_pslverr;

  logic              scan_en;
  logic [11:0]       scan_in;
  wire  [11:0]       scan_out;

  // environment settings
  int          tb_rd_req_ready_percent;
  logic [3:0]  tb_rd_req_hold;
  int          tb_wr_ready_percent;
  int          tb_rd_delay_min;
  int          tb_rd_delay_max;
  int          aw_ready_percent;
  int          w_ready_percent;
  int          ar_ready_percent;
  int          b_delay_min;
  int          b_delay_max;
  int          r_delay_min;
  int          r_delay_max;
  int          r_valid_percent;
  int          r_order;
  logic [31:0] id_rank;
  logic [15:0] hold_mask;
  int          hold_beats;
  int          hold_cycles;
  int          read_bound;
  logic        header_last;
  int          order_seed;
  logic        write_error_enable;
  logic [34:0] write_error_tile;
  logic        read_error_enable;
  logic [34:0] read_error_tile;
  int          cmd_gap_percent;
  int          issue_percent;
  int          retire_percent;
  int          issue_slot_limit;
  logic        offer_in_reset;
  logic [127:0] held;
  logic [127:0] issue_blocked;
  logic [127:0] retire_preferred;

  zsr_top dut (
      .tb0_rd_req_valid (tb_rd_req_valid[0]),
      .tb0_rd_req_ready (tb_rd_req_ready[0]),
      .tb0_rd_req_addr  (tb_rd_req_addr[0]),
      .tb0_rd_valid     (tb_rd_valid[0]),
      .tb0_rd_ready     (tb_rd_ready[0]),
      .tb0_rd_data      (tb_rd_data[0]),
      .tb0_wr_valid     (tb_wr_valid[0]),
      .tb0_wr_ready     (tb_wr_ready[0]),
      .tb0_wr_addr      (tb_wr_addr[0]),
      .tb0_wr_data      (tb_wr_data[0]),
      .tb1_rd_req_valid (tb_rd_req_valid[1]),
      .tb1_rd_req_ready (tb_rd_req_ready[1]),
      .tb1_rd_req_addr  (tb_rd_req_addr[1]),
      .tb1_rd_valid     (tb_rd_valid[1]),
      .tb1_rd_ready     (tb_rd_ready[1]),
      .tb1_rd_data      (tb_rd_data[1]),
      .tb1_wr_valid     (tb_wr_valid[1]),
      .tb1_wr_ready     (tb_wr_ready[1]),
      .tb1_wr_addr      (tb_wr_addr[1]),
      .tb1_wr_data      (tb_wr_data[1]),
      .tb2_rd_req_valid (tb_rd_req_valid[2]),
      .tb2_rd_req_ready (tb_rd_req_ready[2]),
      .tb2_rd_req_addr  (tb_rd_req_addr[2]),
      .tb2_rd_valid     (tb_rd_valid[2]),
      .tb2_rd_ready     (tb_rd_ready[2]),
      .tb2_rd_data      (tb_rd_data[2]),
      .tb2_wr_valid     (tb_wr_valid[2]),
      .tb2_wr_ready     (tb_wr_ready[2]),
      .tb2_wr_addr      (tb_wr_addr[2]),
      .tb2_wr_data      (tb_wr_data[2]),
      .tb3_rd_req_valid (tb_rd_req_valid[3]),
      .tb3_rd_req_ready (tb_rd_req_ready[3]),
      .tb3_rd_req_addr  (tb_rd_req_addr[3]),
      .tb3_rd_valid     (tb_rd_valid[3]),
      .tb3_rd_ready     (tb_rd_ready[3]),
      .tb3_rd_data      (tb_rd_data[3]),
      .tb3_wr_valid     (tb_wr_valid[3]),
      .tb3_wr_ready     (tb_wr_ready[3]),
      .tb3_wr_addr      (tb_wr_addr[3]),
      .tb3_wr_data      (tb_wr_data[3]),
      .rs_ready         (rs_ready),
      .rs_issue_valid   (rs_issue_valid),
      .rs_issue_slot    (rs_issue_slot),
      .rs_retire_valid  (rs_retire_valid),
      .rs_retire_slot   (rs_retire_slot),
      .rs_release_valid (rs_release_valid),
      .rs_release_slot  (rs_release_slot),
      .cmd_valid        (cmd_valid),
      .cmd_ready        (cmd_ready),
      .cmd_op           (cmd_op),
      .cmd_slot         (cmd_slot),
      .cmd_tb_index     (cmd_tb_index),
      .cmd_addr         (cmd_addr),
      .cmd_done_valid   (cmd_done_valid),
      .cmd_done_op      (cmd_done_op),
      .cmd_done_slot    (cmd_done_slot),
      .cmd_done_error   (cmd_done_error),
      .axi_awvalid      (axi_awvalid),
      .axi_awready      (axi_awready),
      .axi_awid         (axi_awid),
      .axi_awaddr       (axi_awaddr),
      .axi_awlen        (axi_awlen),
      .axi_wvalid       (axi_wvalid),
      .axi_wready       (axi_wready),
      .axi_wdata        (axi_wdata),
      .axi_wlast        (axi_wlast),
      .axi_bvalid       (axi_bvalid),
      .axi_bready       (axi_bready),
      .axi_bid          (axi_bid),
      .axi_bresp        (axi_bresp),
      .axi_arvalid      (axi_arvalid),
      .axi_arready      (axi_arready),
      .axi_arid         (axi_arid),
      .axi_araddr       (axi_araddr),
      .axi_arlen        (axi_arlen),
      .axi_rvalid       (axi_rvalid),
      .axi_rready       (axi_rready),
      .axi_rid          (axi_rid),
      .axi_rdata        (axi_rdata),
      .axi_rresp        (axi_rresp),
      .axi_rlast        (axi_rlast),
      .apb_psel         (apb_psel),
      .apb_penable      (apb_penable),
      .apb_pwrite       (apb_pwrite),
      .apb_paddr        (apb_paddr),
      .apb_pwdata       (apb_pwdata),
      .apb_prdata       (apb_prdata),
      .apb_pready       (apb_pready),
      .apb_pslverr      (apb_pslverr),
      .clk              (clk),
      .pclk             (pclk),
      .rst_n            (rst_n),
      .presetn          (presetn),
      .scan_en          (scan_en),
      .scan_in          (scan_in),
      .scan_out         (scan_out)
  );

  zsr_tb_tile_buffer u_tile_buffer (
    .clk                  (clk),
    .rst_n                (environment_rst_n),
    .rd_req_valid         (tb_rd_req_valid),
    .rd_req_ready         (tb_rd_req_ready),
    .rd_req_addr          (tb_rd_req_addr),
    .rd_valid             (tb_rd_valid),
    .rd_ready             (tb_rd_ready),
    .rd_data              (tb_rd_data),
    .wr_valid             (tb_wr_valid),
    .wr_ready             (tb_wr_ready),
    .wr_addr              (tb_wr_addr),
    .wr_data              (tb_wr_data),
    .rd_req_ready_percent (tb_rd_req_ready_percent),
    .rd_req_hold          (tb_rd_req_hold),
    .wr_ready_percent     (tb_wr_ready_percent),
    .rd_delay_min         (tb_rd_delay_min),
    .rd_delay_max         (tb_rd_delay_max)
  );

  zsr_tb_axi_memory u_memory (
    .clk                (clk),
    .rst_n              (environment_rst_n),
    .awvalid            (axi_awvalid),
    .awready            (axi_awready),
    .awid               (axi_awid),
    .awaddr             (axi_awaddr),
    .awlen              (axi_awlen),
    .wvalid             (axi_wvalid),
    .wready             (axi_wready),
    .wdata              (axi_wdata),
    .wlast              (axi_wlast),
    .bvalid             (axi_bvalid),
    .bready             (axi_bready),
    .bid                (axi_bid),
    .bresp              (axi_bresp),
    .arvalid            (axi_arvalid),
    .arready            (axi_arready),
    .arid               (axi_arid),
    .araddr             (axi_araddr),
    .arlen              (axi_arlen),
    .rvalid             (axi_rvalid),
    .rready             (axi_rready),
    .rid                (axi_rid),
    .rdata              (axi_rdata),
    .rresp              (axi_rresp),
    .rlast              (axi_rlast),
    .aw_ready_percent   (aw_ready_percent),
    .w_ready_percent    (w_ready_percent),
    .ar_ready_percent   (ar_ready_percent),
    .b_delay_min        (b_delay_min),
    .b_delay_max        (b_delay_max),
    .r_delay_min        (r_delay_min),
    .r_delay_max        (r_delay_max),
    .r_valid_percent    (r_valid_percent),
    .r_order            (r_order),
    .id_rank            (id_rank),
    .hold_mask          (hold_mask),
    .hold_beats         (hold_beats),
    .hold_cycles        (hold_cycles),
    .read_bound         (read_bound),
    .header_last        (header_last),
    .order_seed         (order_seed),
    .write_error_enable (write_error_enable),
    .write_error_tile   (write_error_tile),
    .read_error_enable  (read_error_enable),
    .read_error_tile    (read_error_tile)
  );

  zsr_tb_apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  zsr_tb_raster u_raster (
    .clk              (clk),
    .rst_n            (environment_rst_n),
    .slots            (slots),
    .rs_ready         (rs_ready),
    .issue_valid      (rs_issue_valid),
    .issue_slot       (rs_issue_slot),
    .retire_valid     (rs_retire_valid),
    .retire_slot      (rs_retire_slot),
    .held             (held),
    .issue_blocked    (issue_blocked),
    .retire_preferred (retire_preferred),
    .issue_percent    (issue_percent),
    .retire_percent   (retire_percent),
    .issue_slot_limit (issue_slot_limit),
    .offer_in_reset   (offer_in_reset)
  );

  // reference vectors: the model's tiles, then the send-order tiles
  localparam int MODEL_TILES = 69;
  localparam int UNEVEN_FIRST = 64;
  localparam int SEND_ORDER_FIRST = MODEL_TILES;
  localparam int TILES = MODEL_TILES + 4;

  logic [255:0] tile_vectors [0:128*TILES-1];
  logic [255:0] image_vectors [0:129*TILES-1];
  logic [15:0]  beat_vectors [0:TILES-1];
  logic [31:0]  lane_vectors [0:TILES-1];

  // contents left by the commands accepted so far, or -1 when unknown
  int entry_tile [16];
  int region_tile [logic [34:0]];

  command_record records [$];
  command_record save_list [$];
  command_record reload_list [$];
  command_record pending [$];
  command_record offered [$];

  longint w_total;
  longint r_total;
  int lane_reads_req [4];
  int lane_reads_data [4];
  int lane_writes [4];
  int aw_index;
  int w_index;
  int b_index;
  int header_index;
  int release_index;
  int save_done_index;
  command_record ar_payload [16][$];
  command_record r_owner [16][$];

  int     pending_saves [128];
  int     held_reloads [128];
  int     saves_ended;
  int     reloads_ended;
  int     last_save_beats;
  int     last_reload_beats;
  longint last_progress;
  longint reset_edges;
  longint release_edges;
  logic   reset_seen;
  logic   event_taken_in_reset;

  int    failures;
  string first_failure;
  int    images_checked;
  int    entries_checked;

  // idle cycles of W and R inside a measured stretch
  logic  measuring;
  int    w_idle;
  int    r_idle;
  int    w_busy;
  int    r_busy;
  longint w_previous;
  longint r_previous;
  int     r_refused;
  int     r_refused_gap;
  logic   trace_idle;

  function automatic void fail(string text);
    failures++;
    if (failures == 1)
      first_failure = text;
    if (failures <= 30)
      $display("[%0t] ERROR %s: %s", $time, test_name, text);
  endfunction

  function automatic int tile_beats(int tile);
    if (tile < 0)
      return -1;
    return int'(beat_vectors[tile]);
  endfunction

  function automatic int lane_beats(int tile, int q);
    return int'(lane_vectors[tile][8*q +: 8]);
  endfunction

  function automatic logic [34:0] region(int r);
    return REGION_BASE + 35'(r * REGION_STRIDE);
  endfunction

  // bursts of a sequence cut at every 512-byte (16-beat) boundary
  function automatic int burst_count(logic [34:0] beat, int length);
    int count;
    int offset;
    count = 0;
    offset = 0;
    while (offset < length) begin
      int room;
      room = 16 - int'((beat + 35'(offset)) % 16);
      offset += (room < length - offset) ? room : length - offset;
      count++;
    end
    return count;
  endfunction

  function automatic int next_burst(logic [34:0] beat, int remaining);
    int room;
    room = 16 - int'(beat % 16);
    return (room < remaining) ? room : remaining;
  endfunction

  function automatic void update_held();
    for (int s = 0; s < 128; s++) begin
      held[s] = pending_saves[s] > 0 || held_reloads[s] > 0;
      retire_preferred[s] = pending_saves[s] > 0;
    end
  endfunction

  function automatic void update_blocked();
    logic [127:0] blocked;
    blocked = held;
    foreach (offered[i])
      blocked[offered[i].slot] = 1'b1;
    foreach (pending[i])
      blocked[pending[i].slot] = 1'b1;
    issue_blocked = blocked;
  endfunction

  // lost in a core reset: the entry or region it was writing is no longer known
  function automatic void drop_in_flight();
    foreach (pending[i]) begin
      command_record rec;
      rec = pending[i];
      rec.lost = 1'b1;
      if (!rec.out_of_range) begin
        if (rec.op == SAVE)
          region_tile[rec.addr] = -1;
        else
          entry_tile[rec.entry] = -1;
      end
    end
    pending.delete();
    save_list.delete();
    reload_list.delete();
    for (int i = 0; i < 16; i++) begin
      ar_payload[i].delete();
      r_owner[i].delete();
    end
    for (int q = 0; q < 4; q++) begin
      lane_reads_req[q] = 0;
      lane_reads_data[q] = 0;
      lane_writes[q] = 0;
    end
    aw_index = 0;
    w_index = 0;
    b_index = 0;
    header_index = 0;
    release_index = 0;
    save_done_index = 0;
    for (int s = 0; s < 128; s++) begin
      pending_saves[s] = 0;
      held_reloads[s] = 0;
    end
    saves_ended = 0;
    reloads_ended = 0;
    last_save_beats = 0;
    last_reload_beats = 0;
    update_held();
  endfunction

  function automatic void accept_command();
    command_record rec;
    rec = offered.pop_front();
    rec.seq = records.size();
    rec.accept_cycle = cycle;
    rec.out_of_range = int'(rec.slot) >= slots;
    rec.expect_error = rec.out_of_range;
    if (rec.op != cmd_op || rec.slot != cmd_slot || rec.entry != cmd_tb_index || rec.addr != cmd_addr)
      fail("command driver out of step with its queue");
    if (!rec.out_of_range) begin
      if (rec.op == SAVE) begin
        rec.tile = entry_tile[rec.entry];
        region_tile[rec.addr] = rec.tile;
        rec.beats = tile_beats(rec.tile);
        rec.bursts = burst_count(rec.addr, rec.beats);
        rec.expect_error = write_error_enable && rec.addr == write_error_tile;
        pending_saves[rec.slot]++;
        save_list.push_back(rec);
      end else begin
        rec.tile = region_tile.exists(rec.addr) ? region_tile[rec.addr] : -1;
        entry_tile[rec.entry] = rec.tile;
        rec.beats = tile_beats(rec.tile);
        rec.expect_error = read_error_enable && rec.addr == read_error_tile;
        held_reloads[rec.slot]++;
        reload_list.push_back(rec);
      end
    end
    records.push_back(rec);
    pending.push_back(rec);
    update_held();
  endfunction

  function automatic void retire_record(command_record rec);
    rec.done = 1'b1;
    rec.done_cycle = cycle;
    rec.w_total_done = w_total;
    rec.r_total_done = r_total;
    foreach (pending[i])
      if (pending[i] == rec) begin
        pending.delete(i);
        break;
      end
  endfunction

  function automatic void check_reload_landed(command_record rec);
    for (int q = 0; q < 4; q++)
      if (rec.writes[q] != 32)
        fail($sformatf("reload of slot %0d released with %0d of 32 beats written in quadrant %0d",
                       rec.slot, rec.writes[q], q));
    if (rec.beats > 0 && rec.r_beats != rec.beats)
      fail($sformatf("reload of slot %0d released after %0d of %0d read beats", rec.slot,
                     rec.r_beats, rec.beats));
    if (rec.tile < 0)
      return;
    entries_checked++;
    for (int q = 0; q < 4; q++)
      for (int b = 0; b < 32; b++) begin
        logic [255:0] seen;
        logic [255:0] expected;
        seen = u_tile_buffer.data[q][{rec.entry, 5'(b)}];
        expected = tile_vectors[128 * rec.tile + 32 * q + b];
        if (seen != expected) begin
          fail($sformatf("reload of tile %0d into entry %0d: quadrant %0d beat %0d is %h, expected %h",
                         rec.tile, rec.entry, q, b, seen, expected));
          return;
        end
      end
  endfunction

  function automatic void check_saved_image(command_record rec);
    if (rec.aw_beats != rec.beats || rec.w_beats != rec.beats)
      fail($sformatf("save of tile %0d ended after %0d addressed and %0d written beats, expected %0d",
                     rec.tile, rec.aw_beats, rec.w_beats, rec.beats));
    if (rec.b_count != rec.bursts)
      fail($sformatf("save of tile %0d ended after %0d of %0d write responses", rec.tile,
                     rec.b_count, rec.bursts));
    if (rec.tile < 0 || rec.expect_error)
      return;
    images_checked++;
    for (int b = 0; b < rec.beats; b++) begin
      logic [255:0] seen;
      logic [255:0] expected;
      seen = u_memory.mem.exists(rec.addr + 35'(b)) ? u_memory.mem[rec.addr + 35'(b)] : '0;
      expected = image_vectors[129 * rec.tile + b];
      if (seen != expected) begin
        fail($sformatf("save of tile %0d to %h: beat %0d is %h, expected %h", rec.tile,
                       {rec.addr, 5'b0}, b, seen, expected));
        return;
      end
    end
  endfunction

  function automatic void handle_release_and_done();
    logic done_used;
    done_used = 1'b0;

    if (rs_release_valid) begin
      if (release_index >= reload_list.size())
        fail($sformatf("release of slot %0d with no reload outstanding", rs_release_slot));
      else begin
        command_record rec;
        rec = reload_list[release_index];
        release_index++;
        if (rs_release_slot != rec.slot)
          fail($sformatf("release of slot %0d, the oldest reload is of slot %0d", rs_release_slot, rec.slot));
        if (!(cmd_done_valid && cmd_done_op == RELOAD && cmd_done_slot == rs_release_slot))
          fail($sformatf("release of slot %0d without its cmd_done in the same cycle", rs_release_slot));
        else begin
          done_used = 1'b1;
          if (cmd_done_error != rec.expect_error)
            fail($sformatf("reload of slot %0d ended with error %0d, expected %0d", rec.slot,
                           cmd_done_error, rec.expect_error));
        end
        check_reload_landed(rec);
        rec.latency = int'(cycle - rec.r_last);
        held_reloads[rec.slot]--;
        reloads_ended++;
        last_reload_beats = rec.beats;
        retire_record(rec);
        last_progress = cycle;
      end
    end

    if (cmd_done_valid && !done_used) begin
      command_record rec;
      rec = null;
      if (int'(cmd_done_slot) >= slots) begin
        foreach (pending[i])
          if (pending[i].out_of_range && pending[i].op == cmd_done_op && pending[i].slot == cmd_done_slot) begin
            rec = pending[i];
            break;
          end
        if (rec == null)
          fail($sformatf("cmd_done op %0d slot %0d matches no command", cmd_done_op, cmd_done_slot));
        else begin
          if (!cmd_done_error)
            fail($sformatf("command with slot %0d ended without cmd_done_error", cmd_done_slot));
          if (rec.op == SAVE)
            saves_ended++;
          else
            reloads_ended++;
          retire_record(rec);
        end
      end else if (cmd_done_op == RELOAD)
        fail($sformatf("reload cmd_done of slot %0d without a release", cmd_done_slot));
      else if (save_done_index >= save_list.size())
        fail($sformatf("save cmd_done of slot %0d with no save outstanding", cmd_done_slot));
      else begin
        rec = save_list[save_done_index];
        save_done_index++;
        if (cmd_done_slot != rec.slot)
          fail($sformatf("save cmd_done of slot %0d, the oldest save is of slot %0d", cmd_done_slot, rec.slot));
        if (cmd_done_error != rec.expect_error)
          fail($sformatf("save of slot %0d ended with error %0d, expected %0d", rec.slot,
                         cmd_done_error, rec.expect_error));
        check_saved_image(rec);
        pending_saves[rec.slot]--;
        saves_ended++;
        last_save_beats = rec.beats;
        retire_record(rec);
      end
      last_progress = cycle;
    end
    update_held();
  endfunction

  function automatic void handle_tile_buffer();
    for (int q = 0; q < 4; q++) begin
      if (tb_rd_req_valid[q] && tb_rd_req_ready[q]) begin
        int ordinal;
        int beat;
        ordinal = lane_reads_req[q] / 32;
        beat = lane_reads_req[q] % 32;
        lane_reads_req[q]++;
        if (ordinal >= save_list.size())
          fail($sformatf("quadrant %0d read request %h with no save started", q, tb_rd_req_addr[q]));
        else begin
          command_record rec;
          rec = save_list[ordinal];
          rec.reads_req[q]++;
          if (tb_rd_req_addr[q] != {rec.entry, 5'(beat)})
            fail($sformatf("quadrant %0d read request %h, expected entry %0d beat %0d", q,
                           tb_rd_req_addr[q], rec.entry, beat));
          if (!rec.first_read_seen) begin
            rec.first_read_seen = 1'b1;
            if (u_raster.zero_seen[rec.slot] < rec.accept_cycle)
              fail($sformatf("save of slot %0d reads the tile buffer before the slot drained", rec.slot));
            foreach (reload_list[i])
              if (reload_list[i].seq < rec.seq && reload_list[i].entry == rec.entry)
                for (int k = 0; k < 4; k++)
                  if (reload_list[i].writes[k] != 32)
                    fail($sformatf("save of entry %0d reads before an earlier reload into it landed",
                                   rec.entry));
          end
        end
      end

      if (tb_rd_valid[q] && tb_rd_ready[q]) begin
        int ordinal;
        ordinal = lane_reads_data[q] / 32;
        lane_reads_data[q]++;
        if (ordinal < save_list.size())
          save_list[ordinal].reads_data[q]++;
        if (lane_reads_data[q] > lane_reads_req[q])
          fail($sformatf("quadrant %0d read data without a request", q));
      end

      if (tb_wr_valid[q] && tb_wr_ready[q]) begin
        int ordinal;
        ordinal = lane_writes[q] / 32;
        lane_writes[q]++;
        if (ordinal >= reload_list.size())
          fail($sformatf("quadrant %0d write to %h with no reload started", q, tb_wr_addr[q]));
        else begin
          command_record rec;
          rec = reload_list[ordinal];
          if (tb_wr_addr[q][8:5] != rec.entry)
            fail($sformatf("quadrant %0d write to %h, the reload is into entry %0d", q, tb_wr_addr[q], rec.entry));
          else if (rec.written[q][tb_wr_addr[q][4:0]])
            fail($sformatf("quadrant %0d beat %h written twice by one reload", q, tb_wr_addr[q]));
          rec.written[q][tb_wr_addr[q][4:0]] = 1'b1;
          rec.writes[q]++;
          foreach (save_list[i])
            if (save_list[i].seq < rec.seq && save_list[i].entry == rec.entry)
              for (int k = 0; k < 4; k++)
                if (save_list[i].reads_data[k] != 32)
                  fail($sformatf("reload into entry %0d writes while an earlier save of it is still reading",
                                 rec.entry));
        end
      end
    end
  endfunction

  function automatic void handle_axi();
    if (axi_awvalid && axi_awready) begin
      last_progress = cycle;
      if (aw_index >= save_list.size())
        fail($sformatf("AW at %h with no save started", axi_awaddr));
      else begin
        command_record rec;
        logic [34:0] expected_beat;
        int expected_length;
        rec = save_list[aw_index];
        expected_beat = rec.addr + 35'(rec.aw_beats);
        expected_length = next_burst(expected_beat, rec.beats - rec.aw_beats);
        if (rec.beats > 0 && (axi_awaddr != {expected_beat, 5'b0} || int'(axi_awlen) + 1 != expected_length))
          fail($sformatf("AW at %h length %0d, expected %h length %0d (tile %0d)", axi_awaddr,
                         int'(axi_awlen) + 1, {expected_beat, 5'b0}, expected_length, rec.tile));
        rec.aw_beats += int'(axi_awlen) + 1;
        if (rec.aw_beats >= rec.beats)
          aw_index++;
      end
    end

    if (axi_wvalid && axi_wready) begin
      last_progress = cycle;
      w_total++;
      if (w_index >= save_list.size())
        fail("W beat with no save started");
      else begin
        command_record rec;
        rec = save_list[w_index];
        if (rec.w_beats == 0)
          rec.w_first = cycle;
        rec.w_beats++;
        if (rec.w_beats >= rec.beats)
          w_index++;
      end
    end

    if (axi_bvalid && axi_bready) begin
      last_progress = cycle;
      if (b_index >= save_list.size())
        fail("B response with no save started");
      else begin
        command_record rec;
        rec = save_list[b_index];
        rec.b_count++;
        if (rec.b_count >= rec.bursts)
          b_index++;
      end
    end

    if (axi_arvalid && axi_arready) begin
      logic matched;
      last_progress = cycle;
      matched = 1'b0;
      if (ar_payload[axi_arid].size() > 0) begin
        command_record rec;
        logic [34:0] expected_beat;
        int expected_length;
        rec = ar_payload[axi_arid][0];
        expected_beat = rec.addr + 35'(1 + rec.ar_beats);
        expected_length = next_burst(expected_beat, rec.beats - 1 - rec.ar_beats);
        if (axi_araddr == {expected_beat, 5'b0}) begin
          matched = 1'b1;
          if (int'(axi_arlen) + 1 != expected_length)
            fail($sformatf("AR at %h length %0d, expected length %0d (tile %0d)", axi_araddr,
                           int'(axi_arlen) + 1, expected_length, rec.tile));
          if (rec.ar_beats == 0)
            rec.ar_payload_first = cycle;
          rec.ar_beats += int'(axi_arlen) + 1;
          if (rec.ar_beats >= rec.beats - 1)
            void'(ar_payload[axi_arid].pop_front());
        end
      end
      if (!matched && header_index < reload_list.size()
          && axi_araddr == {reload_list[header_index].addr, 5'b0} && axi_arlen == 0) begin
        command_record rec;
        rec = reload_list[header_index];
        matched = 1'b1;
        rec.header_read = 1'b1;
        rec.id = int'(axi_arid);
        if (rec.id != header_index % 4)
          fail($sformatf("reload %0d since reset reads on ID %0d, expected %0d", header_index, rec.id,
                         header_index % 4));
        header_index++;
        if (rec.beats > 1)
          ar_payload[axi_arid].push_back(rec);
        r_owner[axi_arid].push_back(rec);
      end
      if (!matched)
        fail($sformatf("AR at %h length %0d ID %0d belongs to no reload", axi_araddr, int'(axi_arlen) + 1,
                       axi_arid));
    end

    if (axi_rvalid && axi_rready) begin
      last_progress = cycle;
      r_total++;
      if (r_owner[axi_rid].size() == 0)
        fail($sformatf("R beat on ID %0d with no read outstanding", axi_rid));
      else begin
        command_record rec;
        rec = r_owner[axi_rid][0];
        if (rec.r_beats == 0)
          rec.r_first = cycle;
        if (rec.r_beats == 1)
          rec.r_payload_first = cycle;
        rec.r_beats++;
        rec.r_last = cycle;
        if (rec.r_beats >= rec.beats)
          void'(r_owner[axi_rid].pop_front());
      end
    end
  endfunction

  function automatic void check_reset_outputs();
    logic any;
    any = |tb_rd_req_valid || |tb_rd_ready || |tb_wr_valid || rs_ready || rs_release_valid || cmd_ready
          || cmd_done_valid || axi_awvalid || axi_wvalid || axi_bready || axi_arvalid || axi_rready;
    if (any)
      fail($sformatf("a valid or ready output is high in core reset (tb %b %b %b rs %b %b cmd %b %b axi %b%b%b%b%b)",
                     tb_rd_req_valid, tb_rd_ready, tb_wr_valid, rs_ready, rs_release_valid, cmd_ready,
                     cmd_done_valid, axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready));
  endfunction

  initial begin
    cycle = 0;
    failures = 0;
    reset_applied = 1'b0;
    reset_edges = 0;
    release_edges = 100;
    reset_seen = 1'b0;
    event_taken_in_reset = 1'b0;
    last_progress = 0;
    images_checked = 0;
    entries_checked = 0;
    w_total = 0;
    r_total = 0;
    measuring = 1'b0;
    trace_idle = $test$plusargs("trace_idle");
    for (int e = 0; e < 16; e++)
      entry_tile[e] = -1;
    drop_in_flight();
    last_save_beats = 0;
    last_reload_beats = 0;
  end

  // monitor and command driver
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (reset_applied && !rst_n) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges == 1)
        drop_in_flight();
      if (reset_edges >= 2)
        check_reset_outputs();
    end else if (reset_applied) begin
      reset_edges = 0;
      release_edges++;
      if (release_edges <= 3)
        check_reset_outputs();
      else begin
        handle_release_and_done();
        handle_tile_buffer();
        handle_axi();
      end
      if (cmd_valid && cmd_ready) begin
        accept_command();
        last_progress = cycle;
      end
      if (measuring && axi_wvalid && axi_wready) begin
        if (trace_idle && w_busy > 0 && cycle - w_previous > 1 && w_index < save_list.size())
          $display("W idle for %0d cycles before beat %0d of tile %0d", cycle - w_previous - 1,
                   save_list[w_index].w_beats, save_list[w_index].tile);
        if (w_busy > 0)
          w_idle += int'(cycle - w_previous) - 1;
        w_previous = cycle;
        w_busy++;
      end
      if (measuring && axi_rvalid && !axi_rready && r_busy > 0) begin
        r_refused++;
        r_refused_gap++;
      end
      if (measuring && axi_rvalid && axi_rready) begin
        if (trace_idle && r_busy > 0 && cycle - r_previous > 1 && r_owner[axi_rid].size() > 0)
          $display("R idle for %0d cycles (%0d with RREADY low) before beat %0d of tile %0d",
                   cycle - r_previous - 1, r_refused_gap, r_owner[axi_rid][0].r_beats, r_owner[axi_rid][0].tile);
        r_refused_gap = 0;
        if (r_busy > 0)
          r_idle += int'(cycle - r_previous) - 1;
        r_previous = cycle;
        r_busy++;
      end
    end

    // an offered command is held until it is taken
    if (!cmd_valid || (rst_n && cmd_ready)) begin
      if (offered.size() > 0 && int'($urandom % 100) >= cmd_gap_percent) begin
        cmd_valid <= 1'b1;
        cmd_op <= offered[0].op;
        cmd_slot <= offered[0].slot;
        cmd_tb_index <= offered[0].entry;
        cmd_addr <= offered[0].addr;
      end else
        cmd_valid <= 1'b0;
    end
    update_blocked();
  end

  // register access; every access runs in one process, so the bus task is elaborated once
  class apb_request;
    logic        write = '0;
    logic [11:0] address = '0;
    logic [31:0] wdata = '0;
    logic [31:0] rdata = '0;
    logic        error = '0;
    logic        aborted = '0;
    logic        back_to_back = '0;
    logic        done = '0;
  endclass

  apb_request apb_queue [$];

  initial begin
    forever begin
      apb_request request;
      wait (apb_queue.size() > 0);
      request = apb_queue.pop_front();
      u_apb.access(request.write, request.address, request.wdata, request.back_to_back, request.rdata,
                   request.error, request.aborted);
      request.done = 1'b1;
    end
  end

  task automatic apb_start(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                           output apb_request request);
    request = new();
    request.write = write;
    request.address = address;
    request.wdata = wdata;
    request.done = 1'b0;
    apb_queue.push_back(request);
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    apb_request request;
    apb_start(write, address, wdata, request);
    wait (request.done);
    rdata = request.rdata;
    error = request.error;
    if (request.aborted)
      fail($sformatf("APB access to %h cut short", address));
  endtask

  // an access that a reset may cut, with its outcome left unchecked
  task automatic apb_cut(input logic write, input logic [11:0] address, input logic [31:0] wdata);
    apb_request request;
    apb_start(write, address, wdata, request);
    wait (request.done);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error)
      fail($sformatf("read of %h ends with PSLVERR", address));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, data, unused, error);
    if (error)
      fail($sformatf("write of %h to %h ends with PSLVERR", data, address));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data != expected)
      fail($sformatf("%s reads %h, expected %h", name, data, expected));
  endtask

  task automatic expect_errors(input logic [5:0] expected);
    expect_register(REG_ERROR, {26'b0, expected}, "ERROR");
  endtask

  task automatic clear_errors();
    apb_write(REG_ERROR, 32'h3f);
    u_raster.clear_seen();
    expect_errors(6'b0);
  endtask

  task automatic expect_slot(input int s, input int count, input logic save_pending, input logic reload_held);
    apb_write(REG_SLOT_SELECT, s);
    expect_register(REG_SLOT_STATUS, {14'b0, reload_held, save_pending, 4'b0, 12'(count)},
                    $sformatf("SLOT_STATUS of slot %0d", s));
  endtask

  // commands
  function automatic command_record send(logic op, int slot, int entry, logic [34:0] addr);
    command_record rec;
    rec = new();
    rec.op = op;
    rec.slot = 7'(slot);
    rec.entry = 4'(entry);
    rec.addr = addr;
    rec.tile = -1;
    rec.beats = -1;
    rec.id = -1;
    offered.push_back(rec);
    update_blocked();
    return rec;
  endfunction

  task automatic wait_done(command_record rec, input int limit);
    int waited;
    waited = 0;
    while (!rec.done && !rec.lost) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("command op %0d slot %0d entry %0d not ended after %0d cycles", rec.op, rec.slot,
                       rec.entry, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (offered.size() > 0 || cmd_valid || pending.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited == limit) begin
        fail($sformatf("%0d commands still outstanding after %0d cycles", offered.size() + pending.size(),
                       limit));
        finish_run();
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // back-door loads of the tile buffer and of memory
  task automatic load_entry(input int e, input int tile);
    for (int i = 0; i < 128; i++)
      u_tile_buffer.data[i / 32][{4'(e), 5'(i % 32)}] = tile_vectors[128 * tile + i];
    entry_tile[e] = tile;
  endtask

  task automatic load_region(input logic [34:0] addr, input int tile);
    for (int b = 0; b < tile_beats(tile); b++)
      u_memory.mem[addr + 35'(b)] = image_vectors[129 * tile + b];
    region_tile[addr] = tile;
  endtask

  function automatic int find_tile(int first, int last, int beats_low, int beats_high, int skip);
    for (int t = first; t <= last; t++)
      if (tile_beats(t) >= beats_low && tile_beats(t) <= beats_high) begin
        if (skip == 0)
          return t;
        skip--;
      end
    return -1;
  endfunction

  // environment profiles
  task automatic quiet_environment();
    tb_rd_req_ready_percent = 100;
    tb_rd_req_hold = '0;
    tb_wr_ready_percent = 100;
    tb_rd_delay_min = 1;
    tb_rd_delay_max = 1;
    aw_ready_percent = 100;
    w_ready_percent = 100;
    ar_ready_percent = 100;
    b_delay_min = 4;
    b_delay_max = 4;
    r_delay_min = 12;
    r_delay_max = 12;
    r_valid_percent = 100;
    r_order = 0;
    id_rank = '1;
    hold_mask = '0;
    hold_beats = 0;
    hold_cycles = 0;
    read_bound = 0;
    header_last = 1'b0;
    order_seed = 0;
    write_error_enable = 1'b0;
    write_error_tile = '0;
    read_error_enable = 1'b0;
    read_error_tile = '0;
    cmd_gap_percent = 0;
    issue_percent = 0;
    retire_percent = 0;
    issue_slot_limit = 0;
    offer_in_reset = 1'b0;
    u_raster.directed = 1'b1;
  endtask

  task automatic busy_environment();
    tb_rd_req_ready_percent = 40 + $urandom % 60;
    tb_wr_ready_percent = 40 + $urandom % 60;
    tb_rd_delay_min = 1;
    tb_rd_delay_max = 1 + $urandom % 8;
    aw_ready_percent = 30 + $urandom % 70;
    w_ready_percent = 30 + $urandom % 70;
    ar_ready_percent = 30 + $urandom % 70;
    b_delay_min = 0;
    b_delay_max = $urandom % 40;
    r_delay_min = $urandom % 10;
    r_delay_max = r_delay_min + $urandom % 60;
    r_valid_percent = 40 + $urandom % 60;
    r_order = 0;
    cmd_gap_percent = $urandom % 60;
  endtask

  // a core reset that arrives between clock edges
  task automatic core_reset(input int cycles);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.4);
    rst_n = 1'b1;
  endtask

  task automatic bring_up();
    logic [31:0] config_value;
    rst_n = 1'b1;
    presetn = 1'b1;
    cmd_valid = 1'b0;
    cmd_op = 1'b0;
    cmd_slot = '0;
    cmd_tb_index = '0;
    cmd_addr = '0;
    scan_en = 1'b0;
    scan_in = '0;
    slots = 64;
    quiet_environment();
    #(period_ns * 0.3);
    presetn = 1'b0;

    // The core reset falls only after two clk edges, so that the synchronized
    // reset has risen and its fall clears the partition reset stages from any
    // initial state. Until then the design is not judged and the environment
    // is held in reset.
    repeat (2) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    reset_applied = 1'b1;
    repeat (4) @(posedge clk);
    #(period_ns * 0.3);
    presetn = 1'b1;
    repeat (4) @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);

    apb_read(REG_CONFIG, config_value);
    if (config_value[7:0] < 32 || config_value[7:0] > 96 || config_value[11:8] != 12 || config_value[31:12] != 0)
      fail($sformatf("CONFIG reads %h", config_value));
    else
      slots = int'(config_value[7:0]);
  endtask

  task automatic finish_run();
    int total;
    string reason;
    total = failures + u_tile_buffer.failures + u_memory.failures + u_apb.failures;
    reason = failures > 0 ? first_failure
           : u_tile_buffer.failures > 0 ? u_tile_buffer.first_failure
           : u_memory.failures > 0 ? u_memory.first_failure
           : u_apb.first_failure;
    $display("run %s ended at cycle %0d: %0d saved images and %0d reloaded entries compared, %0d failures",
             test_name, cycle, images_checked, entries_checked, total);
    if (total == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
    end
    $finish;
  endtask

  // watchdog
  longint cycle_limit;

  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
      finish_run();
    end
    if (rst_n && pending.size() > 0 && cycle - last_progress > 20000) begin
      fail($sformatf("watchdog: no command, AXI or release progress for 20000 cycles, %0d commands pending",
                     pending.size()));
      finish_run();
    end
  end

  task automatic start_measuring();
    w_idle = 0;
    r_idle = 0;
    w_busy = 0;
    r_busy = 0;
    r_refused = 0;
    r_refused_gap = 0;
    measuring = 1'b1;
  endtask

  task automatic stop_measuring(input string name);
    measuring = 1'b0;
    $display("%s: W %0d beats with %0d idle cycles between them, R %0d beats with %0d (%0d with RREADY low)",
             name, w_busy, w_idle, r_busy, r_idle, r_refused);
  endtask

  // sustained workload
  task automatic test_workload();
    command_record saves [$];
    command_record reloads [$];
    command_record mixed_saves [$];
    command_record mixed_reloads [$];
    int worst;
    int worst_tile;
    int read_latency;

    // fixed read latency, IDs interleaved at random within the bound
    read_latency = 24;
    void'($value$plusargs("read_latency=%d", read_latency));
    read_bound = bound_setting();
    if (read_latency > read_bound)
      read_bound = read_latency;
    order_seed = 1;
    r_delay_min = read_latency;
    r_delay_max = read_latency;
    b_delay_min = 8;
    b_delay_max = 8;

    // back-to-back saves of the 2:1 tiles
    for (int i = 0; i < 16; i++)
      load_entry(i, i);
    start_measuring();
    for (int i = 0; i < 16; i++)
      saves.push_back(send(SAVE, i, i, region(i)));
    wait_idle(20000);
    stop_measuring("saves");
    $display("saves back to back: %0.2f cycles a tile", sustained(saves, 1'b0));

    // back-to-back reloads into other entries
    start_measuring();
    for (int i = 0; i < 16; i++)
      reloads.push_back(send(RELOAD, 16 + i, (i + 8) % 16, region(i)));
    wait_idle(20000);
    stop_measuring("reloads");
    $display("reloads back to back: %0.2f cycles a tile", sustained(reloads, 1'b1));

    // saves from entries 0 to 7 interleaved with reloads into entries 8 to 15
    start_measuring();
    for (int k = 0; k < 8; k++) begin
      mixed_saves.push_back(send(SAVE, (32 + k) % slots, k, region(16 + k)));
      mixed_reloads.push_back(send(RELOAD, (40 + k) % slots, 8 + k, region(8 + k)));
    end
    wait_idle(20000);
    stop_measuring("saves and reloads together");
    $display("together: saves %0.2f and reloads %0.2f cycles a tile", sustained(mixed_saves, 1'b0),
             sustained(mixed_reloads, 1'b1));

    // isolated reloads for the release latency
    read_bound = 0;
    order_seed = 0;
    r_delay_min = 12;
    r_delay_max = 12;
    worst = -1;
    worst_tile = -1;
    for (int t = 0; t < 32; t++) begin
      command_record rec;
      if (t >= 16 && t < 24)
        continue;
      load_region(region(32 + t), t);
      rec = send(RELOAD, 50 % slots, t % 16, region(32 + t));
      wait_done(rec, 5000);
      settle(8);
      $display("tile %0d, %0d beats: release %0d cycles after the last R beat", t, rec.beats, rec.latency);
      if (rec.beats >= 32 && rec.latency > worst) begin
        worst = rec.latency;
        worst_tile = t;
      end
    end
    $display("worst release latency up to 4:1 is tile %0d", worst_tile);
    $display("FIGURE release_latency_cycles %0d", worst);
  endtask

  function automatic int bound_setting();
    int bound;
    bound = 24;
    void'($value$plusargs("read_bound=%d", bound));
    return bound;
  endfunction

  // Cycles between the completions of the third and the third-last tile, over
  // the tiles' worth of beats (64 each) that the save's W or the reload's R
  // channel carried meanwhile. A channel busy on every cycle gives exactly 64
  // whatever order the reads returned in, which would move single completions
  // by a few cycles.
  function automatic real sustained(command_record list [$], logic reads);
    command_record first;
    command_record last;
    longint beats;
    first = list[2];
    last = list[list.size() - 3];
    beats = reads ? last.r_total_done - first.r_total_done : last.w_total_done - first.w_total_done;
    if (beats <= 0)
      return 1.0e6;
    return 64.0 * real'(last.done_cycle - first.done_cycle) / real'(beats);
  endfunction

  // Mean interval between two completions. The orders runs repeat a sequence
  // of 16 tiles and take both ends at the same place in it, so the window
  // holds whole repeats and each tile's own release latency cancels.
  function automatic real completion_interval(command_record list [$], int first, int last);
    return real'(list[last].done_cycle - list[first].done_cycle) / real'(last - first);
  endfunction

  function automatic longint channel_idle(command_record list [$], int first, int last, logic reads);
    longint beats;
    if (reads)
      beats = list[last].r_total_done - list[first].r_total_done;
    else
      beats = list[last].w_total_done - list[first].w_total_done;
    return list[last].done_cycle - list[first].done_cycle - beats;
  endfunction

  // The two orders past the random ones return every one-beat read, which is
  // a tile's header, at the bound and after every other ready beat.
  task automatic set_order(input int order, input int orders, input int bound, input int phase);
    order_seed = 16 * order + phase;
    read_bound = bound;
    r_order = 0;
    header_last = order > orders;
    r_delay_min = order == orders + 2 ? bound : bound / 2;
    r_delay_max = order > orders ? r_delay_min : bound;
    b_delay_min = bound / 2 + (order * 5) % (bound / 2 + 1);
    b_delay_max = b_delay_min;
  endtask

  function automatic string order_name(int order, int orders, int bound);
    if (order <= orders)
      return $sformatf("order %0d (random, latency %0d to %0d)", order, bound / 2, bound);
    return $sformatf("order %0d (headers last at %0d, payload at %0d)", order, bound,
                     order == orders + 2 ? bound : bound / 2);
  endfunction

  task automatic note_memory(input string name);
    if (u_memory.late_reads > 0)
      $display("%s: RREADY low held %0d reads up to %0d cycles past their in-order end", name,
               u_memory.late_reads, u_memory.worst_lateness);
  endtask

  // sustained throughput over orders of the read returns
  task automatic test_orders();
    int bound;
    int orders;
    int tiles;
    int first;
    int last;
    string part;
    logic alone;
    logic together;
    real worst [4];
    string worst_case [4];
    string figure_names [4];
    int save_entries [16];
    int reload_tiles [16];
    int slow_response_tiles [3];

    bound = bound_setting();
    orders = 8;
    void'($value$plusargs("orders=%d", orders));
    tiles = 48;
    void'($value$plusargs("tiles=%d", tiles));
    part = "both";
    void'($value$plusargs("part=%s", part));
    alone = part == "alone" || part == "both";
    together = part == "together" || part == "both";
    if (bound < 8 || orders < 1 || tiles < 32 || tiles % 16 != 0 || !(alone || together)) begin
      fail($sformatf("orders run needs a bound of 8 or more, one order, 32, 48, 64 ... tiles and a part (%0d, %0d, %0d, %s)",
                     bound, orders, tiles, part));
      return;
    end

    // The first eight tiles fill the pipeline and the last seven keep it full
    // until the window ends.
    first = 8;
    last = tiles - 8;

    figure_names = '{"save_cycles_per_tile", "reload_cycles_per_tile", "save_cycles_per_tile_concurrent",
                     "reload_cycles_per_tile_concurrent"};
    for (int f = 0; f < 4; f++) begin
      worst[f] = 0.0;
      worst_case[f] = "none";
    end

    // Tiles 3 and 11 each hold a raw quadrant, in lanes 0 and 2, and run three
    // in a row, where that lane has no slack at all.
    save_entries = '{0, 1, 2, 3, 3, 3, 4, 7, 7, 7, 5, 6, 3, 3, 3, 1};
    reload_tiles = '{0, 1, 2, 3, 3, 3, 4, 11, 11, 11, 5, 6, 3, 3, 3, 7};
    slow_response_tiles = '{3, 11, UNEVEN_FIRST};
    for (int e = 0; e < 7; e++)
      load_entry(e, e);
    load_entry(7, 11);
    for (int r = 0; r < 16; r++)
      load_region(region(r), r);

    for (int order = 1; order <= orders + 2; order++) begin
      command_record saves [$];
      command_record reloads [$];
      command_record mixed_saves [$];
      command_record mixed_reloads [$];
      real rate [4];
      string name;
      name = order_name(order, orders, bound);

      if (alone) begin
        // reloads alone into entries 8 to 15
        set_order(order, orders, bound, 1);
        start_measuring();
        for (int i = 0; i < tiles; i++)
          reloads.push_back(send(RELOAD, 16 + i % 16, 8 + i % 8, region(reload_tiles[i % 16])));
        wait_idle(20000);
        stop_measuring($sformatf("%s, reloads", name));
        note_memory(name);

        // saves alone from entries 0 to 7
        set_order(order, orders, bound, 2);
        start_measuring();
        for (int i = 0; i < tiles; i++)
          saves.push_back(send(SAVE, i % 16, save_entries[i % 16], region(16 + i % 16)));
        wait_idle(20000);
        stop_measuring($sformatf("%s, saves", name));

        rate[0] = completion_interval(saves, first, last);
        rate[1] = completion_interval(reloads, first, last);
        $display("%s: save %0.2f and reload %0.2f cycles a tile (W idle on %0d cycles and R on %0d)", name,
                 rate[0], rate[1], channel_idle(saves, first, last, 1'b0),
                 channel_idle(reloads, first, last, 1'b1));
      end

      if (together) begin
        // both together, the reloads four tiles along the same sequence
        set_order(order, orders, bound, 3);
        start_measuring();
        for (int k = 0; k < tiles; k++) begin
          mixed_saves.push_back(send(SAVE, k % 16, save_entries[k % 16], region(32 + k % 16)));
          mixed_reloads.push_back(send(RELOAD, 16 + k % 16, 8 + k % 8, region(reload_tiles[(k + 4) % 16])));
        end
        wait_idle(20000);
        stop_measuring($sformatf("%s, together", name));
        note_memory(name);

        rate[2] = completion_interval(mixed_saves, first, last);
        rate[3] = completion_interval(mixed_reloads, first, last);
        $display("%s: together save %0.2f and reload %0.2f cycles a tile (W idle on %0d cycles and R on %0d)",
                 name, rate[2], rate[3], channel_idle(mixed_saves, first, last, 1'b0),
                 channel_idle(mixed_reloads, first, last, 1'b1));
      end

      for (int f = 0; f < 4; f++)
        if (f < 2 ? alone : together)
          keep_worst(worst[f], worst_case[f], rate[f], $sformatf("order %0d", order));
    end

    if (alone) begin
      command_record reloads [$];
      real rate;

      // very uneven tiles with B one cycle after the last W beat
      for (int t = UNEVEN_FIRST; t < MODEL_TILES; t++) begin
        repeated_saves(t, t == UNEVEN_FIRST ? 40 : 24, 2, 1, rate);
        keep_worst(worst[0], worst_case[0], rate, $sformatf("tile %0d with B after 1 cycle", t));
      end

      // raw-quadrant tiles and tile 64 with B after 43 cycles, the longest that the rate allows
      foreach (slow_response_tiles[i]) begin
        repeated_saves(slow_response_tiles[i], 40, 2, 43, rate);
        keep_worst(worst[0], worst_case[0], rate,
                   $sformatf("tile %0d with B after 43 cycles", slow_response_tiles[i]));
      end

      // Reloads with every read due 32 cycles after its address, in order. The
      // rate is stated for a bound of 24, so this one is printed and not judged.
      quiet_environment();
      read_bound = 32;
      r_delay_min = 32;
      r_delay_max = 32;
      header_last = 1'b1;
      order_seed = 16 * (orders + 3) + 1;
      start_measuring();
      for (int i = 0; i < tiles; i++)
        reloads.push_back(send(RELOAD, 16 + i % 16, 8 + i % 8, region(reload_tiles[i % 16])));
      wait_idle(20000);
      stop_measuring("reloads in order at 32 cycles");
      $display("MEASURED reload cycles a tile at read bound 32: %0.2f", completion_interval(reloads, first, last));
    end

    if (together) begin
      command_record mixed_saves [$];
      command_record mixed_reloads [$];

      // the sequence once more with random read returns and B after 43 cycles
      set_order(1, orders, bound, 4);
      b_delay_min = 43;
      b_delay_max = 43;
      start_measuring();
      for (int k = 0; k < tiles; k++) begin
        mixed_saves.push_back(send(SAVE, k % 16, save_entries[k % 16], region(32 + k % 16)));
        mixed_reloads.push_back(send(RELOAD, 16 + k % 16, 8 + k % 8, region(reload_tiles[(k + 4) % 16])));
      end
      wait_idle(20000);
      stop_measuring("together with B after 43 cycles");
      note_memory("together with B after 43 cycles");
      $display("together with B after 43 cycles: save %0.2f and reload %0.2f cycles a tile",
               completion_interval(mixed_saves, first, last), completion_interval(mixed_reloads, first, last));
      keep_worst(worst[2], worst_case[2], completion_interval(mixed_saves, first, last), "B after 43 cycles");
      keep_worst(worst[3], worst_case[3], completion_interval(mixed_reloads, first, last), "B after 43 cycles");
    end

    for (int f = 0; f < 4; f++)
      if (f < 2 ? alone : together) begin
        $display("worst %s is %s", figure_names[f], worst_case[f]);
        $display("FIGURE %s %0.2f", figure_names[f], worst[f]);
        if (worst[f] > 64.0)
          fail($sformatf("%s is %0.2f at %s, more than 64", figure_names[f], worst[f], worst_case[f]));
      end
    quiet_environment();
  endtask

  function automatic void keep_worst(inout real worst, inout string worst_case, input real rate, input string name);
    if (rate > worst) begin
      worst = rate;
      worst_case = name;
    end
  endfunction

  // saves of one tile from all 16 entries, offered back to back, with AW and W always ready
  task automatic repeated_saves(input int tile, input int count, input int read_delay, input int response,
                                output real rate);
    command_record saves [$];
    string name;
    quiet_environment();
    tb_rd_delay_min = read_delay;
    tb_rd_delay_max = read_delay;
    b_delay_min = response;
    b_delay_max = response;
    for (int e = 0; e < 16; e++)
      load_entry(e, tile);
    name = $sformatf("%0d saves of tile %0d with read data after %0d cycles and B after %0d", count, tile,
                     read_delay, response);
    start_measuring();
    for (int i = 0; i < count; i++)
      saves.push_back(send(SAVE, i % 16, i % 16, region(16 + i % 16)));
    wait_idle(20000);
    stop_measuring(name);
    rate = completion_interval(saves, 8, count - 8);
    $display("%s: %0.2f cycles a tile", name, rate);
  endtask

  // cleared and other dense tiles
  task automatic test_dense();
    command_record rec;
    int worst;
    for (int t = 16; t < 24; t++) begin
      load_entry(t - 16, t);
      void'(send(SAVE, t - 16, t - 16, region(t)));
    end
    wait_idle(10000);
    worst = -1;
    for (int t = 16; t < 24; t++) begin
      rec = send(RELOAD, 10, 8 + (t - 16), region(t));
      wait_done(rec, 5000);
      settle(8);
      $display("tile %0d, %0d beats: release %0d cycles after the last R beat", t, rec.beats, rec.latency);
      if (rec.latency > worst)
        worst = rec.latency;
    end
    $display("FIGURE release_latency_dense_cycles %0d", worst);

    // saves of the send-order tiles, one at a time
    for (int t = SEND_ORDER_FIRST; t < TILES; t++) begin
      load_entry(t - SEND_ORDER_FIRST, t);
      void'(send(SAVE, t - SEND_ORDER_FIRST, t - SEND_ORDER_FIRST, region(24 + t - SEND_ORDER_FIRST)));
      wait_idle(3000);
    end
  endtask

  // core reset alone
  task automatic check_first_cycle_after_reset(input logic [11:0] address, input logic write,
                                               input logic [31:0] value);
    logic [31:0] data;
    logic error;
    fork
      begin
        int waited;
        waited = 0;
        @(posedge clk);
        while (!cmd_ready) begin
          @(posedge clk);
          waited++;
          if (waited > 6) begin
            fail("cmd_ready stays low more than six cycles after the core reset ends");
            break;
          end
        end
      end
      begin
        apb_access(write, address, value, data, error);
        if (!write && !error && data != value)
          fail($sformatf("%h reads %h right after the core reset, expected %h", address, data, value));
        if (write) begin
          logic [31:0] seen;
          apb_read(address, seen);
          if (error && seen == value)
            fail($sformatf("write to %h right after the core reset ended with PSLVERR but took effect", address));
          if (!error && seen != value)
            fail($sformatf("write to %h right after the core reset ended without error but reads %h", address,
                           seen));
        end
      end
    join
  endtask

  task automatic test_reset_core();
    command_record rec;
    command_record first;
    logic cut_done;
    int base;

    for (int i = 0; i < 8; i++)
      load_entry(i, i);
    load_region(region(10), 4);
    load_region(region(11), 40);

    // mid-save, with an APB access in its access phase when the reset arrives
    void'(send(SAVE, 1, 0, region(0)));
    void'(send(SAVE, 2, 1, region(1)));
    void'(send(RELOAD, 3, 9, region(10)));
    while (saves_w_beats() < 40)
      @(posedge clk);
    cut_done = 1'b0;
    fork
      begin
        logic [31:0] data;
        logic error;
        apb_access(1'b0, REG_SAVES_DONE, '0, data, error);
        if (!error && data != 0)
          fail($sformatf("a read of SAVES_DONE in progress when the core reset arrives ends with OKAY and %h", data));
        cut_done = 1'b1;
      end
      begin
        wait (u_apb.access_phase);
        #1.0;
        offer_in_reset = 1'b1;
        rst_n = 1'b0;
        $display("core reset after %0d W beats, with an APB read in its access phase", saves_w_beats());
        repeat (150) @(posedge clk);
        load_entry(2, 2);
        first = send(SAVE, 4, 2, region(5));
        #(period_ns * 0.4);
        rst_n = 1'b1;
        offer_in_reset = 1'b0;
      end
      begin
        logic [31:0] data;
        logic error;
        wait (cut_done);
        if (rst_n)
          fail("the access that met the core reset lasted longer than the reset");
        apb_access(1'b0, REG_STATUS, '0, data, error);
        if (!error)
          fail("read of STATUS in core reset ends without PSLVERR");
        apb_access(1'b0, REG_ID, '0, data, error);
        if (error || data != ID_VALUE)
          fail($sformatf("ID in core reset reads %h with error %0d", data, error));
        if (rst_n)
          fail("the accesses in core reset outlasted the reset");
        if (!rst_n)
          @(posedge rst_n);
        check_first_cycle_after_reset(REG_SAVES_DONE, 1'b0, 32'h0);
      end
    join
    wait_done(first, 5000);
    settle(4);

    // events offered during the reset were never counted
    for (int s = 0; s < 16; s++)
      expect_slot(s, 0, 1'b0, 1'b0);
    expect_errors(6'b0);
    expect_register(REG_SAVES_DONE, 1, "SAVES_DONE after the reset");

    // the saved tile, read back whole
    rec = send(RELOAD, 5, 9, region(5));
    wait_done(rec, 5000);

    // mid-reload, with a save running beside it
    r_delay_min = 30;
    r_delay_max = 30;
    base = lane_writes[0];
    void'(send(RELOAD, 6, 4, region(11)));
    void'(send(SAVE, 7, 3, region(12)));
    while (lane_writes[0] < base + 10)
      @(posedge clk);
    fork
      begin
        #(period_ns * 0.3);
        offer_in_reset = 1'b1;
        rst_n = 1'b0;
        $display("core reset after %0d reload writes in quadrant 0, with a save running", lane_writes[0] - base);
        repeat (150) @(posedge clk);
        load_entry(5, 7);
        first = send(SAVE, 8, 5, region(13));
        #(period_ns * 0.4);
        rst_n = 1'b1;
        offer_in_reset = 1'b0;
      end
      begin
        logic [31:0] data;
        logic error;
        #(period_ns * 5);
        apb_access(1'b1, REG_SLOT_SELECT, 32'h11, data, error);
        if (!error)
          fail("write of SLOT_SELECT in core reset ends without PSLVERR");
        if (!rst_n)
          @(posedge rst_n);
        check_first_cycle_after_reset(REG_SLOT_SELECT, 1'b1, 32'h2a);
      end
    join
    r_delay_min = 12;
    r_delay_max = 12;
    wait_done(first, 5000);
    rec = send(RELOAD, 9, 6, region(13));
    wait_done(rec, 5000);
    wait_idle(5000);

    for (int s = 0; s < 16; s++)
      expect_slot(s, 0, 1'b0, 1'b0);
    expect_errors(6'b0);
    expect_register(REG_SAVES_DONE, 1, "SAVES_DONE after the second reset");
    expect_register(REG_RELOADS_DONE, 1, "RELOADS_DONE after the second reset");

    reset_sweep(1'b1);
    reset_sweep(1'b0);
  endtask

  // pclk rises at 4.213 ns and every 5 ns after
  function automatic int pclk_edge(realtime moment);
    return int'((moment - 4.213) / 5.0);
  endfunction

  // One access of SLOT_SELECT that meets a core reset. rst_n falls after the
  // given number of clk edges from the access's setup phase and stays low for
  // the given number of edges. The access starts on every third pclk edge,
  // where pclk has moved only 8 ps against clk, so trials in a row see nearly
  // the same phase between the clocks.
  task automatic reset_trial(input logic write, input int fall, input int length, input logic [6:0] value,
                             output int end_edge, output logic error, output logic [31:0] rdata,
                             output logic [31:0] after);
    apb_request request;
    realtime setup;
    realtime finish;
    @(posedge pclk);
    while ((pclk_edge($realtime) + 1) % 3 != 0)
      @(posedge pclk);
    #1.0;
    apb_start(write, REG_SLOT_SELECT, {25'b0, value}, request);
    @(posedge pclk);
    setup = $realtime;
    fork
      begin
        repeat (fall) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b0;
        repeat (length) @(posedge clk);
        #(period_ns * 0.4);
        rst_n = 1'b1;
      end
      begin
        wait (request.done);
        finish = $realtime;
      end
    join
    end_edge = pclk_edge(finish) - pclk_edge(setup);
    error = request.error;
    rdata = request.rdata;
    if (request.aborted)
      fail("APB access cut short in a core reset");

    // the first access after the reset
    apb_read(REG_SLOT_SELECT, after);
  endtask

  function automatic string mark(logic on, string text);
    if (on)
      return text;
    return "";
  endfunction

  function automatic string outcome(logic error, logic old);
    if (old)
      return $sformatf("PSLVERR %0d and PRDATA as before the reset", error);
    return $sformatf("PSLVERR %0d and PRDATA 0", error);
  endfunction

  // The reset falls from before the core sees the request to after it has
  // answered, and lasts 2 to 9 cycles. A reset one cycle longer moves the
  // core's steps after it by one clk cycle. If that changes the outcome of an
  // access that ends at the same pclk edge, the APB side took PSLVERR or
  // PRDATA from a core value that changed within one clk cycle of that edge,
  // which silicon can sample while it changes.
  task automatic reset_sweep(input logic write);
    int end_edge [10];
    logic error [10];
    logic [31:0] rdata [10];
    logic old [10];
    logic [31:0] after;
    logic [6:0] value;
    int trials;
    string operation;
    operation = "read";
    if (write)
      operation = "write";
    trials = 0;
    for (int fall = 12; fall <= 21; fall++) begin
      string outcomes;
      outcomes = "";
      for (int length = 2; length <= 9; length++) begin
        trials++;
        value = 7'(trials % 100 + 20);
        if (!write)
          apb_write(REG_SLOT_SELECT, {25'b0, value});
        reset_trial(write, fall, length, value, end_edge[length], error[length], rdata[length], after);
        old[length] = !error[length] && rdata[length] == value;
        outcomes = {outcomes, $sformatf(" %0d%s", end_edge[length], mark(error[length], "E"))};
        if (write) begin
          if (after != 0 && after != value)
            fail($sformatf("write of %h to SLOT_SELECT that met a core reset reads back as %h", value, after));
          outcomes = {outcomes, mark(after == value, "+")};
        end else begin
          if (!error[length] && rdata[length] != value && rdata[length] != 0)
            fail($sformatf("read of SLOT_SELECT that met a core reset gives %h, neither %h nor 0",
                           rdata[length], value));
          if (after != 0)
            fail($sformatf("SLOT_SELECT reads %h after a core reset", after));
          outcomes = {outcomes, mark(old[length], "=")};
        end
        if (length > 2 && end_edge[length] == end_edge[length - 1]
            && (error[length] != error[length - 1] || old[length] != old[length - 1])) begin
          string message;
          message = $sformatf("%s of SLOT_SELECT with the reset after %0d clk edges ends at pclk edge %0d",
                              operation, fall, end_edge[length]);
          fail($sformatf("%s with %s after a reset of %0d cycles and with %s after %0d", message,
                         outcome(error[length - 1], old[length - 1]), length - 1, outcome(error[length], old[length]),
                         length));
        end
      end
      $display("%s reset sweep, fall after %0d clk edges, lengths 2 to 9:%s", operation, fall, outcomes);
    end
  endtask

  function automatic int saves_w_beats();
    int total;
    total = 0;
    foreach (save_list[i])
      total += save_list[i].w_beats;
    return total;
  endfunction

  // APB reset alone
  task automatic test_reset_apb();
    logic [31:0] data;
    logic error;
    logic aborted;
    command_record background [$];
    int accepted_before;

    for (int i = 0; i < 8; i++)
      load_entry(i, i);

    // keep the core busy through every APB reset
    for (int k = 0; k < 8; k++) begin
      background.push_back(send(SAVE, k, k, region(k)));
      background.push_back(send(RELOAD, 16 + k, 8 + k, region(k)));
    end

    // odd number of accesses, the last a clear of a fresh retire_zero
    apb_write(REG_SLOT_SELECT, 5);
    u_raster.retire(7'(40 % slots), 1);
    settle(4);
    apb_write(REG_ERROR, 32'h1);
    u_raster.retire(7'(40 % slots), 1);
    settle(4);
    if (u_apb.accesses % 2 == 0)
      expect_register(REG_ID, ID_VALUE, "ID");
    @(posedge pclk);
    #0.7;
    presetn = 1'b0;
    accepted_before = records.size();
    repeat (20) @(posedge pclk);
    if (records.size() == accepted_before && offered.size() > 0)
      fail("no command accepted while PRESETn is low");
    #0.9;
    presetn = 1'b1;

    // access in the first pclk cycle after the reset, with no replay of the clear
    expect_errors(6'b000001);
    expect_register(REG_SLOT_SELECT, 5, "SLOT_SELECT after the APB reset");

    // cut a write of SLOT_SELECT in its access phase
    apb_write(REG_SLOT_SELECT, 9);
    fork
      apb_cut(1'b1, REG_SLOT_SELECT, 32'h21);
      begin
        wait (u_apb.access_phase);
        #1.2;
        presetn = 1'b0;
      end
    join
    repeat (3) @(posedge pclk);
    #0.4;
    presetn = 1'b1;
    apb_read(REG_SLOT_SELECT, data);
    if (data != 32'h9 && data != 32'h21)
      fail($sformatf("SLOT_SELECT reads %h after a cut write of 21 over 9", data));
    $display("write of SLOT_SELECT cut by PRESETn: %s", data == 32'h21 ? "performed" : "not performed");
    apb_write(REG_SLOT_SELECT, 32'h33);
    expect_register(REG_SLOT_SELECT, 32'h33, "SLOT_SELECT after a cut write");
    settle(200);
    expect_register(REG_SLOT_SELECT, 32'h33, "SLOT_SELECT some time after a cut write");

    // cut a clear of ERROR, then raise the bit again
    fork
      apb_cut(1'b1, REG_ERROR, 32'h1);
      begin
        wait (u_apb.access_phase);
        #0.8;
        presetn = 1'b0;
      end
    join
    repeat (2) @(posedge pclk);
    #0.3;
    presetn = 1'b1;
    apb_read(REG_ERROR, data);
    $display("clear of ERROR cut by PRESETn: %s", data[ERR_RETIRE_ZERO] ? "not performed" : "performed");
    u_raster.retire(7'(40 % slots), 1);
    settle(200);
    expect_errors(6'b000001);
    clear_errors();

    // a short reset that falls right after the access phase starts
    for (int k = 0; k < 6; k++) begin
      fork
        apb_cut(1'b0, REG_ID, '0);
        begin
          wait (u_apb.access_phase);
          #(0.3 + 0.7 * k);
          presetn = 1'b0;
        end
      join
      @(posedge pclk);
      #0.2;
      presetn = 1'b1;
      apb_write(REG_SLOT_SELECT, 32'h40 + k);
      expect_register(REG_SLOT_SELECT, 32'h40 + k, "SLOT_SELECT after a short APB reset");
      expect_register(REG_ID, ID_VALUE, "ID after a short APB reset");
    end

    wait_idle(20000);
    expect_errors(6'b0);
  endtask

  // interlock limits, range checks and AXI error responses
  task automatic test_errors();
    command_record rec;
    command_record queued_saves [$];
    int first_slot;
    logic [31:0] data;
    logic error;
    int low_bits [$];

    for (int i = 0; i < 8; i++)
      load_entry(i, i);
    load_region(region(20), 1);
    load_region(region(21), 2);
    load_region(region(41), 3);
    clear_errors();

    // retire at zero
    u_raster.retire(7'd3, 1);
    settle(4);
    expect_errors(6'b000001);
    expect_slot(3, 0, 1'b0, 1'b0);
    apb_write(REG_ERROR, 32'h1);
    expect_errors(6'b0);

    // issue at the maximum
    u_raster.issue(7'd12, 4095);
    settle(4);
    expect_slot(12, 4095, 1'b0, 1'b0);
    expect_errors(6'b0);
    u_raster.issue(7'd12, 1);
    settle(4);
    expect_slot(12, 4095, 1'b0, 1'b0);
    expect_errors(6'b000010);
    u_raster.retire(7'd12, 4095);
    settle(4);
    expect_slot(12, 0, 1'b0, 1'b0);
    clear_errors();

    // issue and retire of one slot in one cycle
    u_raster.issue(7'd13, 2);
    u_raster.offer(1, 7'd13, 1, 7'd13);
    settle(4);
    expect_slot(13, 2, 1'b0, 1'b0);
    u_raster.retire(7'd13, 2);
    expect_errors(6'b0);

    // issue to a slot with a save pending
    u_raster.issue(7'd20, 3);
    rec = send(SAVE, 20, 0, region(30));
    settle(30);
    expect_slot(20, 3, 1'b1, 1'b0);
    u_raster.issue(7'd20, 1);
    settle(4);
    expect_slot(20, 4, 1'b1, 1'b0);
    expect_errors(6'b000100);
    if (rec.done)
      fail("save ended before its slot drained");
    u_raster.retire(7'd20, 4);
    wait_done(rec, 5000);
    clear_errors();

    // Saves queued behind a head that waits for its slot stay pending while the
    // saves ahead of them start. The queue is filled, and one more save takes the
    // first place freed, so every queue place holds a waiting save at some start.
    first_slot = slots - 9;
    for (int i = 0; i < 9; i++)
      u_raster.issue(7'(first_slot + i), 1);
    for (int i = 0; i < 8; i++)
      queued_saves.push_back(send(SAVE, first_slot + i, i, region(50 + i)));
    settle(40);
    for (int i = 0; i < 9; i++) begin
      if (i == 1)
        queued_saves.push_back(send(SAVE, first_slot + 8, 0, region(58)));
      u_raster.retire(7'(first_slot + i), 1);
      if (i < 2) begin
        wait_done(queued_saves[i], 5000);
        for (int k = i + 1; k < queued_saves.size(); k++)
          expect_slot(first_slot + k, 1, 1'b1, 1'b0);
        u_raster.issue(7'(first_slot + i + 1), 1);
        settle(4);
        expect_errors(6'b000100);
        u_raster.retire(7'(first_slot + i + 1), 1);
        clear_errors();
      end
    end
    foreach (queued_saves[i])
      wait_done(queued_saves[i], 5000);
    clear_errors();

    // issue to a slot under reload
    r_delay_min = 300;
    r_delay_max = 300;
    rec = send(RELOAD, 21, 1, region(20));
    settle(40);
    u_raster.issue(7'd21, 1);
    settle(4);
    expect_slot(21, 1, 1'b0, 1'b1);
    expect_errors(6'b000100);
    if (rec.done)
      fail("reload released before its data returned");
    wait_done(rec, 5000);
    r_delay_min = 12;
    r_delay_max = 12;
    expect_slot(21, 1, 1'b0, 1'b0);
    u_raster.retire(7'd21, 1);
    clear_errors();

    // events that name a slot out of range
    u_raster.issue(7'd127, 1);
    settle(4);
    expect_errors(6'b100000);
    clear_errors();
    u_raster.retire(7'(slots), 1);
    settle(4);
    expect_errors(6'b100000);
    clear_errors();
    u_raster.offer(1, 7'(slots), 1, 7'd127);
    settle(4);
    expect_errors(6'b100000);
    expect_slot(127, 0, 1'b0, 1'b0);
    expect_slot(slots, 0, 1'b0, 1'b0);
    for (int s = 0; s < slots; s++)
      if (u_raster.count[s] != 0)
        fail("bench count model not empty");
    expect_slot(127 % slots, 0, 1'b0, 1'b0);
    expect_slot(slots - 1, 0, 1'b0, 1'b0);
    clear_errors();

    // commands that name a slot out of range
    rec = send(SAVE, slots, 2, region(31));
    wait_done(rec, 2000);
    rec = send(RELOAD, 127, 3, region(21));
    wait_done(rec, 2000);
    settle(8);
    expect_errors(6'b100000);
    clear_errors();

    // done counts past 255
    for (int i = 0; i < 256; i++) begin
      void'(send(SAVE, slots, 2, region(31)));
      void'(send(RELOAD, 127, 3, region(21)));
    end
    wait_idle(5000);
    expect_register(REG_SAVES_DONE, saves_ended, "SAVES_DONE");
    expect_register(REG_RELOADS_DONE, reloads_ended, "RELOADS_DONE");
    clear_errors();

    // write error response
    write_error_enable = 1'b1;
    write_error_tile = region(40);
    rec = send(SAVE, 22, 2, region(40));
    wait_done(rec, 5000);
    write_error_enable = 1'b0;
    settle(4);
    expect_errors(6'b001000);

    // read error response, after which the tile still lands
    read_error_enable = 1'b1;
    read_error_tile = region(41);
    rec = send(RELOAD, 23, 3, region(41));
    wait_done(rec, 5000);
    read_error_enable = 1'b0;
    settle(4);
    expect_errors(6'b011000);

    // write one to clear, bit by bit
    apb_write(REG_ERROR, 32'h0);
    expect_errors(6'b011000);
    apb_write(REG_ERROR, 32'h8);
    expect_errors(6'b010000);
    apb_write(REG_ERROR, 32'hffff_ffef);
    expect_errors(6'b010000);
    apb_write(REG_ERROR, 32'h10);
    expect_errors(6'b0);

    // A retire at zero is swept across a clear of the same bit. Once the clear has ended the bit must stay set.
    for (int offset = 0; offset < 48; offset += 3) begin
      longint end_cycle;
      longint event_cycle;
      fork
        begin
          apb_write(REG_ERROR, 32'h1);
          end_cycle = cycle;
        end
        begin
          wait (u_apb.access_phase);
          repeat (offset) @(posedge clk);
          u_raster.retire(7'd5, 1);
          event_cycle = cycle;
        end
      join
      settle(10);
      apb_read(REG_ERROR, data);
      if (event_cycle > end_cycle && !data[ERR_RETIRE_ZERO])
        fail($sformatf("retire_zero raised after the clear ended is lost (offset %0d)", offset));
      low_bits.push_back(int'(data[ERR_RETIRE_ZERO]));
      apb_write(REG_ERROR, 32'h1);
    end
    for (int i = 1; i < low_bits.size(); i++)
      if (low_bits[i - 1] == 1 && low_bits[i] == 0)
        fail("retire_zero against its clear: a later event was lost where an earlier one was kept");
    expect_errors(6'b0);
    u_raster.clear_seen();

    read_all_registers();
  endtask

  task automatic read_all_registers();
    expect_register(REG_ID, ID_VALUE, "ID");
    expect_register(REG_STATUS, 0, "STATUS when idle");
    expect_errors({u_raster.slot_range_seen, 2'b00, u_raster.issue_held_seen, u_raster.issue_max_seen,
                   u_raster.retire_zero_seen});
    apb_write(REG_SLOT_SELECT, 0);
    expect_register(REG_SLOT_SELECT, 0, "SLOT_SELECT");
    expect_register(REG_SLOT_STATUS, {20'b0, 12'(u_raster.count[0])}, "SLOT_STATUS of slot 0");
    expect_register(REG_SAVES_DONE, saves_ended, "SAVES_DONE");
    expect_register(REG_RELOADS_DONE, reloads_ended, "RELOADS_DONE");
    expect_register(REG_CONFIG, {20'b0, 4'd12, 8'(slots)}, "CONFIG");
    expect_register(REG_STREAM_STATUS, 0, "STREAM_STATUS when idle");
    expect_register(REG_LAST_SAVE_BEATS, last_save_beats, "LAST_SAVE_BEATS");
    expect_register(REG_LAST_RELOAD_BEATS, last_reload_beats, "LAST_RELOAD_BEATS");
  endtask

  // hazard rules on entries and addresses
  task automatic test_hazards();
    command_record rec;
    command_record a;
    command_record b;
    command_record c;
    int raw_tile;
    int base;
    logic [34:0] crossing [3];
    int link_tiles [8];

    for (int i = 0; i < 16; i++)
      load_entry(i, i);
    load_region(region(20), 16);
    load_region(region(21), 5);

    // save of entry 7, then a dense reload into entry 7 while the save reads slowly
    tb_rd_req_ready_percent = 25;
    void'(send(SAVE, 1, 7, region(22)));
    void'(send(RELOAD, 2, 7, region(20)));
    wait_idle(8000);
    tb_rd_req_ready_percent = 100;

    // reload into entry 9 with slow reads, then a save of entry 9: the save gets the reloaded tile
    r_delay_min = 60;
    r_delay_max = 60;
    void'(send(RELOAD, 20, 9, region(21)));
    void'(send(SAVE, 21, 9, region(29)));
    wait_idle(8000);

    // reload from X, then a save of another entry to X: the reload gets the old tile
    r_delay_min = 60;
    r_delay_max = 60;
    void'(send(RELOAD, 3, 1, region(21)));
    void'(send(SAVE, 4, 2, region(21)));
    wait_idle(8000);

    // save to Y with slow responses, then a reload from Y: the reload gets the new tile
    r_delay_min = 12;
    r_delay_max = 12;
    b_delay_min = 80;
    b_delay_max = 80;
    void'(send(SAVE, 5, 3, region(23)));
    void'(send(RELOAD, 6, 4, region(23)));
    wait_idle(8000);

    // two saves to one address
    b_delay_min = 60;
    b_delay_max = 60;
    void'(send(SAVE, 7, 5, region(24)));
    void'(send(SAVE, 8, 6, region(24)));
    void'(send(RELOAD, 9, 10, region(24)));
    wait_idle(8000);
    b_delay_min = 4;
    b_delay_max = 4;

    // a save held until its slot drains, while retires arrive
    u_raster.issue(7'd11, 12);
    rec = send(SAVE, 11, 8, region(25));
    settle(40);
    expect_register(REG_STATUS, 32'h1, "STATUS with a save waiting to drain");
    expect_slot(11, 12, 1'b1, 1'b0);
    for (int i = 0; i < 12; i++) begin
      settle(6);
      if (rec.first_read_seen)
        fail("save started before its slot drained");
      u_raster.retire(7'd11, 1);
    end
    wait_done(rec, 5000);
    wait_idle(5000);

    // tiles across a 4 KB boundary, read back with IDs out of order and interleaved
    for (int k = 0; k < 3; k++) begin
      crossing[k] = 35'h0_00A0_0000 + 35'(k * 256 + 123);
      load_region(crossing[k], k == 1 ? 24 : 6 + k);
    end
    r_delay_min = 0;
    r_delay_max = 50;
    r_valid_percent = 80;
    for (int k = 0; k < 3; k++)
      void'(send(RELOAD, 12 + k, 11 + k, crossing[k]));
    wait_idle(8000);
    r_valid_percent = 100;

    // Reloads A, B and C, with A dense and B all raw. A's payload fits in one burst, so
    // B's payload is addressed behind it and B reserves all 128 reorder-buffer entries
    // while the memory holds A's payload back until B has returned. C is later than B
    // and finds no free entry, so its payload may be addressed only after A has
    // returned and B has begun to leave the buffer.
    raw_tile = find_tile(32, 63, 129, 129, 0);
    if (raw_tile < 0)
      fail("the vectors hold no all-raw tile");
    else begin
      int reserved_most;
      logic [31:0] status;
      load_region(region(26), 16);
      load_region(region(27), raw_tile);
      load_region(region(28), 10);
      base = header_index;
      id_rank = '1;
      id_rank[2 * ((base + 1) % 4) +: 2] = 2'd0;
      id_rank[2 * ((base + 2) % 4) +: 2] = 2'd1;
      id_rank[2 * (base % 4) +: 2] = 2'd2;
      r_order = 1;
      r_delay_min = 30;
      r_delay_max = 30;
      hold_mask = 16'(1 << (base % 4));
      hold_beats = tile_beats(raw_tile);
      hold_cycles = 1500;
      a = send(RELOAD, 15, 12, region(26));
      b = send(RELOAD, 16, 13, region(27));
      c = send(RELOAD, 17, 14, region(28));

      // entries reserved or in use, read back until C ends
      reserved_most = 0;
      while (!c.done) begin
        apb_read(REG_STREAM_STATUS, status);
        if (int'(status[15:8]) > reserved_most)
          reserved_most = int'(status[15:8]);
      end
      wait_idle(8000);
      hold_mask = '0;
      $display("reorder case: B's %0d beats from cycle %0d to %0d, A's payload from %0d, C's payload addressed at %0d, at most %0d entries reserved",
               b.beats, b.r_first, b.r_last, a.r_payload_first, c.ar_payload_first, reserved_most);
      if (b.r_last > a.r_payload_first)
        fail("reorder case: the memory returned A's payload before all of B, so the buffer never filled");
      if (reserved_most > 128)
        fail($sformatf("STREAM_STATUS shows %0d reorder-buffer entries reserved or in use, more than 128",
                       reserved_most));
      if (c.ar_payload_first < a.r_last)
        fail($sformatf("C's payload is addressed in cycle %0d, before A's last beat in cycle %0d, while B holds every reorder-buffer entry",
                       c.ar_payload_first, a.r_last));
      r_order = 0;
      r_delay_min = 12;
      r_delay_max = 12;
    end

    // Two saves while quadrant 0 holds off its read requests, so that lanes 1 to 3
    // have sent the block headers of both tiles before lane 0 sends any.
    load_entry(0, 2);
    load_entry(1, 50);
    tb_rd_req_hold = 4'b0001;
    void'(send(SAVE, 18, 0, region(30)));
    void'(send(SAVE, 19, 1, region(31)));
    settle(300);
    tb_rd_req_hold = 4'b0000;
    wait_idle(8000);

    // Reloads back to back while the tile buffer takes about one write in five, so
    // that the lanes run out of link credits and the stream unit keeps both beat
    // places of each lane full. Each of these tiles has quadrants with an odd number
    // of words, whose last beat carries a single word, and their beat counts put
    // that beat after an even number of the lane's beats in some tiles and after an
    // odd number in others.
    link_tiles = '{4, 7, 15, 11, 26, 50, 7, 4};
    foreach (link_tiles[k])
      load_region(region(32 + k), link_tiles[k]);
    tb_wr_ready_percent = 20;
    foreach (link_tiles[k])
      void'(send(RELOAD, 24 + k, k, region(32 + k)));
    wait_idle(20000);
    tb_wr_ready_percent = 100;
    expect_errors(6'b0);
  endtask

  // SAVES_DONE through the carries out of its low two bytes. A save that names a
  // slot out of range ends at the head of its queue without touching the lanes,
  // which is the fastest way to end 65,536 of them, about three cycles each.
  task automatic test_counters();
    int checks [$];
    int next_check;
    checks = '{255, 256, 65535, 65536, 65537};
    next_check = 0;
    for (int n = 1; n <= checks[checks.size() - 1]; n++) begin
      while (offered.size() > 2)
        @(posedge clk);
      void'(send(SAVE, 127, 0, region(0)));
      if (n == checks[next_check]) begin
        wait_idle(2000);
        if (saves_ended != n)
          fail($sformatf("bench counted %0d saves, expected %0d", saves_ended, n));
        expect_register(REG_SAVES_DONE, n, $sformatf("SAVES_DONE after %0d saves", n));
        expect_register(REG_RELOADS_DONE, 0, "RELOADS_DONE with no reload");
        next_check++;
      end
    end
    $display("counters: %0d saves ended by cycle %0d", saves_ended, cycle);
    expect_errors(6'b100000);
    clear_errors();
  endtask

  // random commands under random back-pressure
  task automatic test_random(input int seed);
    int commands;
    int regions [$];
    void'($urandom(seed));

    for (int e = 0; e < 16; e++)
      load_entry(e, $urandom % 64);
    for (int r = 0; r < 12; r++) begin
      load_region(region(r), $urandom % 64);
      regions.push_back(r);
    end
    busy_environment();
    u_raster.directed = 1'b0;
    issue_percent = 40;
    retire_percent = 45;
    issue_slot_limit = slots;

    commands = 120;
    for (int n = 0; n < commands; n++) begin
      logic op;
      int slot;
      int entry;
      int r;
      int tries;

      // keep the queue from running far ahead of the engine
      while (offered.size() > 2)
        @(posedge clk);
      if (n % 11 == 10)
        busy_environment();

      op = $urandom % 2;
      slot = $urandom % slots;
      tries = 0;
      while ((held[slot] || issue_blocked[slot]) && tries < 200) begin
        slot = $urandom % slots;
        tries++;
      end
      r = regions[$urandom % regions.size()];
      entry = $urandom % 16;
      if (op == RELOAD) begin
        // one reload at a time into an entry, and only from a region with a known tile
        tries = 0;
        while ((reload_into(entry) || !region_tile.exists(region(r)) || region_tile[region(r)] < 0)
               && tries < 200) begin
          entry = $urandom % 16;
          r = regions[$urandom % regions.size()];
          tries++;
        end
      end
      void'(send(op, slot, entry, region(r)));
      settle($urandom % 40);
    end
    $display("random seed %0d: last command offered at cycle %0d", seed, cycle);
    wait_idle(40000);
    $display("random seed %0d: every command ended by cycle %0d", seed, cycle);
    u_raster.directed = 1'b1;
    issue_percent = 0;
    // drain what the random traffic left behind
    for (int s = 0; s < slots; s++)
      if (u_raster.count[s] > 0)
        u_raster.retire(7'(s), u_raster.count[s]);
    $display("random seed %0d: counts drained by cycle %0d", seed, cycle);
    quiet_environment();
    settle(8);
    expect_errors(6'b0);
    expect_register(REG_SAVES_DONE, saves_ended, "SAVES_DONE");
    expect_register(REG_RELOADS_DONE, reloads_ended, "RELOADS_DONE");
    $display("random seed %0d: %0d saves and %0d reloads checked", seed, saves_ended, reloads_ended);
  endtask

  function automatic logic reload_into(int entry);
    foreach (offered[i])
      if (offered[i].op == RELOAD && offered[i].entry == entry)
        return 1'b1;
    foreach (pending[i])
      if (pending[i].op == RELOAD && pending[i].entry == entry)
        return 1'b1;
    return 1'b0;
  endfunction

  // registers
  task automatic test_apb();
    logic [31:0] data;
    logic error;
    logic [11:0] unmapped [$];
    logic [11:0] stream_free [$];
    command_record save;
    command_record reload;
    int tile_a;
    int tile_b;
    apb_request chain [$];
    logic chain_write [9];
    logic [11:0] chain_address [9];
    logic [31:0] chain_value [9];
    int chained;

    expect_register(REG_ID, ID_VALUE, "ID");
    read_all_registers();

    // read-only registers ignore writes
    apb_write(REG_ID, 32'h0);
    apb_write(REG_STATUS, 32'hffff_ffff);
    apb_write(REG_SLOT_STATUS, 32'hffff_ffff);
    apb_write(REG_SAVES_DONE, 32'h1234);
    apb_write(REG_RELOADS_DONE, 32'h1234);
    apb_write(REG_CONFIG, 32'h0);
    apb_write(REG_STREAM_STATUS, 32'hffff);
    apb_write(REG_LAST_SAVE_BEATS, 32'h55);
    apb_write(REG_LAST_RELOAD_BEATS, 32'h55);
    read_all_registers();

    // slot select keeps seven bits
    apb_write(REG_SLOT_SELECT, 32'hffff_ffff);
    expect_register(REG_SLOT_SELECT, 32'h7f, "SLOT_SELECT after writing all ones");
    apb_write(REG_SLOT_SELECT, 32'h5);
    expect_register(REG_SLOT_SELECT, 32'h5, "SLOT_SELECT");

    // accesses back to back, each setup phase in the cycle after the access phase before it
    chain_write = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
    chain_address = '{REG_SLOT_SELECT, REG_SLOT_SELECT, REG_ID, REG_SLOT_SELECT, 12'h00C, REG_SLOT_SELECT,
                      REG_STREAM_STATUS, REG_SLOT_SELECT, REG_SLOT_SELECT};
    chain_value = '{32'h23, 32'h23, ID_VALUE, 32'h11, 32'h0, 32'h11, 32'h0, 32'h5, 32'h5};
    chained = u_apb.back_to_back_accesses;
    foreach (chain_write[i]) begin
      apb_request request;
      apb_start(chain_write[i], chain_address[i], chain_write[i] ? chain_value[i] : 32'h0, request);
      request.back_to_back = i > 0;
      chain.push_back(request);
    end
    wait (chain[$].done);
    foreach (chain[i]) begin
      logic unmapped_address;
      unmapped_address = chain_address[i] == 12'h00C;
      if (chain[i].aborted || chain[i].error != unmapped_address ||
          (!chain_write[i] && chain[i].rdata != chain_value[i]))
        fail($sformatf("back-to-back access %0d to %h ends with PSLVERR %b and %h", i, chain_address[i],
                       chain[i].error, chain[i].rdata));
    end
    if (u_apb.back_to_back_accesses - chained != 8)
      fail($sformatf("%0d of 8 accesses started back to back", u_apb.back_to_back_accesses - chained));

    // stream window words with no register read 0 and take no write
    stream_free = '{12'h10C, 12'h110, 12'h1FC};
    foreach (stream_free[i]) begin
      apb_access(1'b1, stream_free[i], 32'hffff_ffff, data, error);
      if (error)
        fail($sformatf("write of free stream word %h ends with PSLVERR", stream_free[i]));
      apb_access(1'b0, stream_free[i], '0, data, error);
      if (error || data != 32'h0)
        fail($sformatf("read of free stream word %h gives %h, error %b", stream_free[i], data, error));
    end

    // addresses with no register
    unmapped = '{12'h00C, 12'h024, 12'h028, 12'h0FC, 12'h200, 12'h210,
                 12'h800, 12'hFFC, 12'h002, 12'h011, 12'h102};
    u_raster.retire(7'd2, 1);
    settle(4);
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0, data, error);
      if (!error)
        fail($sformatf("read of unmapped address %h ends without PSLVERR", unmapped[i]));
      apb_access(1'b1, unmapped[i], 32'hffff_ffff, data, error);
      if (!error)
        fail($sformatf("write of unmapped address %h ends without PSLVERR", unmapped[i]));
    end
    expect_register(REG_SLOT_SELECT, 32'h5, "SLOT_SELECT after unmapped writes");
    expect_errors(6'b000001);
    clear_errors();

    // slot status against the counts
    u_raster.issue(7'd5, 3);
    u_raster.issue(7'd6, 7);
    u_raster.issue(7'(slots - 1), 1);
    expect_slot(5, 3, 1'b0, 1'b0);
    expect_slot(6, 7, 1'b0, 1'b0);
    expect_slot(slots - 1, 1, 1'b0, 1'b0);
    expect_slot(127, 0, 1'b0, 1'b0);

    // every other counter through bit 5 and back to zero
    for (int s = 0; s < slots - 1; s++)
      if (s != 5 && s != 6)
        u_raster.issue(7'(s), 33 + s % 8);
    for (int s = 0; s < slots - 1; s++)
      if (s != 5 && s != 6)
        expect_slot(s, 33 + s % 8, 1'b0, 1'b0);
    for (int s = 0; s < slots - 1; s++)
      if (s != 5 && s != 6)
        u_raster.retire(7'(s), 33 + s % 8);
    for (int s = 0; s < slots - 1; s++)
      if (s != 5 && s != 6)
        expect_slot(s, 0, 1'b0, 1'b0);

    // a save waiting for slot 5 holds a reload behind it in the queue
    tile_a = 0;
    tile_b = find_tile(24, 31, 2, 60, 0);
    load_entry(0, tile_a);
    load_entry(1, tile_b);
    load_region(region(3), 11);
    r_delay_min = 200;
    r_delay_max = 200;
    save = send(SAVE, 5, 0, region(1));
    reload = send(RELOAD, 30, 2, region(3));
    settle(40);
    expect_slot(5, 3, 1'b1, 1'b0);
    expect_slot(30, 0, 1'b0, 1'b1);
    expect_register(REG_STATUS, 32'h2, "STATUS with two commands queued");
    u_raster.retire(7'd5, 3);
    wait_done(save, 3000);
    settle(20);
    if (!reload.done) begin
      expect_register(REG_STATUS, 32'h100, "STATUS with one reload in flight");
      apb_read(REG_STREAM_STATUS, data);
      if (data[3:0] != 0 || data[7:4] != 1 || data[15:8] != 0)
        fail($sformatf("STREAM_STATUS reads %h with one reload in the stream unit", data));
    end else
      fail("reload ended before its slow reads could be observed");
    wait_done(reload, 3000);
    settle(8);
    expect_register(REG_LAST_SAVE_BEATS, tile_beats(tile_a), "LAST_SAVE_BEATS");
    expect_register(REG_LAST_RELOAD_BEATS, tile_beats(11), "LAST_RELOAD_BEATS");
    r_delay_min = 12;
    r_delay_max = 12;

    // a second save and reload of other lengths
    save = send(SAVE, 7, 1, region(4));
    wait_done(save, 3000);
    reload = send(RELOAD, 31, 3, region(4));
    wait_done(reload, 3000);
    settle(8);
    expect_register(REG_LAST_SAVE_BEATS, tile_beats(tile_b), "LAST_SAVE_BEATS");
    expect_register(REG_LAST_RELOAD_BEATS, tile_beats(tile_b), "LAST_RELOAD_BEATS");

    // The oldest reload reserves no reorder-buffer entries, so a reload alone in
    // the stream unit shows none once its header beat is in and its payload is not.
    r_delay_min = 150;
    r_delay_max = 150;
    for (int i = 0; i < 5; i++) begin
      reload = send(RELOAD, 31, 4 + i, region(3));
      while (reload.r_beats == 0 && !reload.done)
        @(posedge clk);
      settle(4);
      apb_read(REG_STREAM_STATUS, data);
      if (reload.r_beats != 1)
        fail("reload payload returned before STREAM_STATUS could be read");
      else if (data[7:0] != 8'h10 || data[15:8] != 0)
        fail($sformatf("STREAM_STATUS reads %h with reload %0d alone in the stream unit", data, i));
      wait_done(reload, 3000);
    end
    r_delay_min = 12;
    r_delay_max = 12;

    u_raster.retire(7'd6, 7);
    u_raster.retire(7'(slots - 1), 1);
    expect_slot(6, 0, 1'b0, 1'b0);
    apb_write(REG_ERROR, 32'h3f);
    read_all_registers();
  endtask

  initial begin
    int seed;
    test_name = "none";
    void'($value$plusargs("test=%s", test_name));
    cycle_limit = 200000;
    if (test_name == "counters")
      cycle_limit = 300000;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    failures = 0;

    $readmemh("tb/vectors/tiles.hex", tile_vectors);
    $readmemh("tb/vectors/images.hex", image_vectors);
    $readmemh("tb/vectors/beats.hex", beat_vectors);
    $readmemh("tb/vectors/lanes.hex", lane_vectors);
    $readmemh("tests/cases/send_order_tiles.hex", tile_vectors, 128 * SEND_ORDER_FIRST);
    $readmemh("tests/cases/send_order_images.hex", image_vectors, 129 * SEND_ORDER_FIRST);
    $readmemh("tests/cases/send_order_beats.hex", beat_vectors, SEND_ORDER_FIRST);
    $readmemh("tests/cases/send_order_lanes.hex", lane_vectors, SEND_ORDER_FIRST);
    for (int t = 0; t < TILES; t++) begin
      int sum;
      sum = 0;
      for (int q = 0; q < 4; q++)
        sum += lane_beats(t, q);
      if (tile_beats(t) < 9 || tile_beats(t) > 129 || sum + 1 != tile_beats(t)) begin
        fail($sformatf("vectors: tile %0d has %0d beats and lane beats %h", t, tile_beats(t), lane_vectors[t]));
        finish_run();
      end
    end

    bring_up();
    case (test_name)
      "workload":   test_workload();
      "orders":     test_orders();
      "dense":      test_dense();
      "reset_core": test_reset_core();
      "reset_apb":  test_reset_apb();
      "errors":     test_errors();
      "hazards":    test_hazards();
      "random":     test_random(seed);
      "apb":        test_apb();
      "counters":   test_counters();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(20000);
    finish_run();
  end

endmodule
