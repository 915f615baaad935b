module zsr_stream (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // chain inputs are connected by scan insertion
  input  wire [1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [1:0]   scan_out,

  input  wire         l0_sv_valid,
  input  wire [127:0] l0_sv_data,
  input  wire         l0_sv_hdr_valid,
  input  wire [15:0]  l0_sv_hdr,
  output wire         l0_sv_credit,
  output wire         l0_rl_valid,
  output wire [127:0] l0_rl_data,
  output wire         l0_rl_hdr_valid,
  output wire [15:0]  l0_rl_hdr,
  input  wire         l0_rl_credit,

  input  wire         l1_sv_valid,
  input  wire [127:0] l1_sv_data,
  input  wire         l1_sv_hdr_valid,
  input  wire [15:0]  l1_sv_hdr,
  output wire         l1_sv_credit,
  output wire         l1_rl_valid,
  output wire [127:0] l1_rl_data,
  output wire         l1_rl_hdr_valid,
  output wire [15:0]  l1_rl_hdr,
  input  wire         l1_rl_credit,

  input  wire         l2_sv_valid,
  input  wire [127:0] l2_sv_data,
  input  wire         l2_sv_hdr_valid,
  input  wire [15:0]  l2_sv_hdr,
  output wire         l2_sv_credit,
  output wire         l2_rl_valid,
  output wire [127:0] l2_rl_data,
  output wire         l2_rl_hdr_valid,
  output wire [15:0]  l2_rl_hdr,
  input  wire         l2_rl_credit,

  input  wire         l3_sv_valid,
  input  wire [127:0] l3_sv_data,
  input  wire         l3_sv_hdr_valid,
  input  wire [15:0]  l3_sv_hdr,
  output wire         l3_sv_credit,
  output wire         l3_rl_valid,
  output wire [127:0] l3_rl_data,
  output wire         l3_rl_hdr_valid,
  output wire [15:0]  l3_rl_hdr,
  input  wire         l3_rl_credit,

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
  // verilator lint_off UNUSEDSIGNAL
  // every write uses id 0, and only ids 0 to 3 are issued on reads
  input  wire [3:0]   axi_bid,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [1:0]   axi_bresp,
  output wire         axi_arvalid,
  input  wire         axi_arready,
  output wire [3:0]   axi_arid,
  output wire [39:0]  axi_araddr,
  output wire [7:0]   axi_arlen,
  input  wire         axi_rvalid,
  output wire         axi_rready,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [3:0]   axi_rid,
  // verilator lint_on UNUSEDSIGNAL
  input  wire [255:0] axi_rdata,
  input  wire [1:0]   axi_rresp,
  // verilator lint_off UNUSEDSIGNAL
  // read beats are counted from the header, so rlast is not needed
  input  wire         axi_rlast,
  // verilator lint_on UNUSEDSIGNAL

  input  wire         st_cmd_valid,
  output wire         st_cmd_ready,
  input  wire         st_cmd_op,
  input  wire [34:0]  st_cmd_addr,
  output wire         st_done_valid,
  output wire         st_done_op,
  output wire         st_done_error,
  input  wire [5:0]   st_reg_addr,
  output wire [31:0]  st_reg_rd_data
);

  assign scan_out = 2'b00;
  assign axi_awid = 4'd0;

  // command register
  reg        cmd_ready;
  reg        cmd_valid;
  reg        cmd_op;
  reg [34:0] cmd_addr;

  wire [3:0] saves_in_unit;
  wire [2:0] reloads_in_unit;

  wire save_push = cmd_valid & !cmd_op;
  wire reload_push = cmd_valid & cmd_op;
  wire [3:0] saves_after = saves_in_unit + {3'd0, save_push};
  wire [2:0] reloads_after = reloads_in_unit + {2'd0, reload_push};
  wire places_free = (saves_after < 4'd8) & (reloads_after < 3'd4);

  assign st_cmd_ready = cmd_ready;

  // ready falls for one cycle after every command, so a taken command always finds its place
  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
      cmd_valid <= 1'b0;
    end else begin
      cmd_ready <= !(st_cmd_valid & cmd_ready) & places_free;
      cmd_valid <= st_cmd_valid & cmd_ready;
    end
  end

  always @(posedge clk) begin
    cmd_op <= st_cmd_op;
    cmd_addr <= st_cmd_addr;
  end

  // save links
  wire [3:0]    sv_valid = {l3_sv_valid, l2_sv_valid, l1_sv_valid, l0_sv_valid};
  wire [511:0]  sv_data = {l3_sv_data, l2_sv_data, l1_sv_data, l0_sv_data};
  wire [3:0]    sv_hdr_valid = {l3_sv_hdr_valid, l2_sv_hdr_valid, l1_sv_hdr_valid, l0_sv_hdr_valid};
  wire [63:0]   sv_hdr = {l3_sv_hdr, l2_sv_hdr, l1_sv_hdr, l0_sv_hdr};
  wire [3:0]    sv_credit;
  wire [3:0]    group_valid;
  wire [255:0]  group_headers;
  wire          group_pop;
  wire [3:0]    word_arrive;
  wire [511:0]  head_words;
  wire [511:0]  next_words;
  wire [7:0]    word_pop;

  assign {l3_sv_credit, l2_sv_credit, l1_sv_credit, l0_sv_credit} = sv_credit;

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_merge
      zsr_merge_buffer u_buffer (
        .clk            (clk),
        .rst_n          (rst_n),
        .sv_valid       (sv_valid[q]),
        .sv_data        (sv_data[128*q +: 128]),
        .sv_hdr_valid   (sv_hdr_valid[q]),
        .sv_hdr         (sv_hdr[16*q +: 16]),
        .sv_credit      (sv_credit[q]),
        .group_valid    (group_valid[q]),
        .group_headers  (group_headers[64*q +: 64]),
        .group_pop      (group_pop),
        .word_arrive    (word_arrive[q]),
        .head_word      (head_words[128*q +: 128]),
        .next_word      (next_words[128*q +: 128]),
        .word_pop       (word_pop[2*q +: 2])
      );
    end
  endgenerate

  // save engine
  wire       save_done;
  wire       save_error;
  wire [7:0] save_beats;

  zsr_stream_save u_save (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .cmd_push       (save_push),
    .cmd_addr       (cmd_addr),
    .saves_in_unit  (saves_in_unit),
    .group_valid    (group_valid),
    .group_headers  (group_headers),
    .group_pop      (group_pop),
    .word_arrive    (word_arrive),
    .head_words     (head_words),
    .next_words     (next_words),
    .word_pop       (word_pop),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awaddr     (axi_awaddr),
    .axi_awlen      (axi_awlen),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bresp      (axi_bresp),
    .done_fire      (save_done),
    .done_error     (save_error),
    .done_beats     (save_beats)
  );

  // reload engine
  wire [7:0]   rob_entries;
  wire [3:0]   rl_valid;
  wire [511:0] rl_data;
  wire [3:0]   rl_hdr_valid;
  wire [63:0]  rl_hdr;
  wire         reload_done;
  wire         reload_error;
  wire [7:0]   reload_beats;

  assign {l3_rl_valid, l2_rl_valid, l1_rl_valid, l0_rl_valid} = rl_valid;
  assign {l3_rl_data, l2_rl_data, l1_rl_data, l0_rl_data} = rl_data;
  assign {l3_rl_hdr_valid, l2_rl_hdr_valid, l1_rl_hdr_valid, l0_rl_hdr_valid} = rl_hdr_valid;
  assign {l3_rl_hdr, l2_rl_hdr, l1_rl_hdr, l0_rl_hdr} = rl_hdr;

  zsr_stream_reload u_reload (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cmd_push        (reload_push),
    .cmd_addr        (cmd_addr),
    .reloads_in_unit (reloads_in_unit),
    .rob_entries     (rob_entries),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_arid        (axi_arid),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rid         (axi_rid[1:0]),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .rl_valid        (rl_valid),
    .rl_data         (rl_data),
    .rl_hdr_valid    (rl_hdr_valid),
    .rl_hdr          (rl_hdr),
    .rl_credit       ({l3_rl_credit, l2_rl_credit, l1_rl_credit, l0_rl_credit}),
    .done_block      (save_done),
    .done_fire       (reload_done),
    .done_error      (reload_error),
    .done_beats      (reload_beats)
  );

  // done events, a save first when both end together
  reg done_valid;
  reg done_op;
  reg done_error;

  assign st_done_valid = done_valid;
  assign st_done_op = done_op;
  assign st_done_error = done_error;

  always @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_op <= 1'b0;
      done_error <= 1'b0;
    end else begin
      done_valid <= save_done | reload_done;
      done_op <= !save_done;
      done_error <= save_done ? save_error : reload_error;
    end
  end

  zsr_stream_regs u_regs (
    .clk             (clk),
    .rst_n           (rst_n),
    .reg_addr        (st_reg_addr),
    .reg_rd_data     (st_reg_rd_data),
    .saves_in_unit   (saves_in_unit),
    .reloads_in_unit (reloads_in_unit),
    .rob_entries     (rob_entries),
    .save_done       (save_done),
    .save_beats      (save_beats),
    .reload_done     (reload_done),
    .reload_beats    (reload_beats)
  );

endmodule
