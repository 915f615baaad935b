--- a/tb/README.rst
+++ b/tb/README.rst
@@ -140,6 +140,10 @@
 ``+test=random +seed=1``         120 random saves and reloads of random tiles, entries, slots and regions with
                                  random issue and retire traffic and random back-pressure on every port
 ``+test=random +seed=2``         the same with another seed
+``+test=raw_blocks``             ``RAW_BLOCKS`` over APB: save runs of tiles with 16, 0 (raw stencil alone), 4,
+                                 4 and 8 raw-escape blocks and of two more tiles, polled while they run, a
+                                 write, a reload, ``presetn`` alone and ``rst_n`` in mid-run, each with a read
+                                 in the first cycle after it
 ``+test=apb``                    every register read and written, read-only writes, unmapped and unaligned
                                  addresses, ``SLOT_SELECT`` and ``SLOT_STATUS`` against the counts, ``STATUS``
                                  and ``STREAM_STATUS`` with commands queued and in flight, five reloads each
@@ -281,6 +285,32 @@
 write that reads back as written and = for a read that returns the value
 written before it.
 
+Raw-escape block count
+----------------------
+
+``zsr_raw_blocks_tb`` drives the stream unit alone for ``RAW_BLOCKS``: lane
+save links that send chosen block headers and as many words as they call for,
+save commands, and an AXI slave that is always ready. It reads the register
+in every cycle through ``st_reg_addr``, so every update meets a read in its
+own cycle, and each read must give the count before or after the update, in
+the order of the tiles.
+
+=======================  ===================================================================
+plusargs                 covers
+=======================  ===================================================================
+``+test=runs``           a run of six tiles with depth codes 24, 17 and 31, raw stencil alone
+                         and width 16, all 17 and all 16 (every header place of the count),
+                         the count held while idle, a new run, ``rst_n`` in mid-run with a
+                         read addressed in the first cycle after it, and a run with every
+                         write response held, in which the unit takes its eighth save after
+                         a pause with seven in it and no ninth
+``+test=saturation``     a run of 4,098 tiles, which reaches 65,530 and then saves a tile of
+                         16 raw-escape blocks and one more tile, then a new run
+=======================  ===================================================================
+
+A tile adds at most 16 blocks, so the saturation run needs 4,098 tiles, about
+400,000 cycles, and takes under a second on the RTL.
+
 Design review coverage
 ----------------------
 
--- /dev/null
+++ b/tb/zsr_raw_blocks_tb.sv
@@ -0,0 +1,595 @@
+`timescale 1ns/1ps
+
+module zsr_raw_blocks_tb;
+
+  localparam logic [5:0] RAW_BLOCKS_WORD = 6'd3;
+
+  // block headers: depth_code in bits 4:0, stencil_raw in bit 5
+  localparam logic [15:0] PLANE_EXACT   = 16'h0000;
+  localparam logic [15:0] PLANE_16      = 16'h0010;
+  localparam logic [15:0] PLANE_16_SRAW = 16'h0030;
+  localparam logic [15:0] RAW           = 16'h0018;
+  localparam logic [15:0] RAW_SRAW      = 16'h0038;
+  localparam logic [15:0] RAW_17        = 16'h0011;
+  localparam logic [15:0] RAW_31        = 16'h001F;
+
+  real    period_ns;
+  logic   clk;
+  logic   rst_n;
+  longint cycle;
+  string  test_name;
+  // outputs are judged from the first reset on, since a netlist starts from
+  // random flop states
+  logic   reset_seen;
+  int     failures;
+  string  first_failure;
+
+  initial begin
+    period_ns = 0.937;
+    void'($value$plusargs("period_ns=%f", period_ns));
+    clk = 1'b0;
+    forever #(period_ns / 2.0) clk = ~clk;
+  end
+
+  // lane save links
+  logic [3:0]         sv_valid;
+  logic [3:0][127:0]  sv_data;
+  logic [3:0]         sv_hdr_valid;
+  logic [3:0][15:0]   sv_hdr;
+  wire  [3:0]         sv_credit;
+  wire  [3:0]         rl_valid;
+  wire  [3:0][127:0]  rl_data;
+  wire  [3:0]         rl_hdr_valid;
+  wire  [3:0][15:0]   rl_hdr;
+
+  // axi
+  wire                axi_awvalid;
+  wire  [3:0]         axi_awid;
+  wire  [39:0]        axi_awaddr;
+  wire  [7:0]         axi_awlen;
+  wire                axi_wvalid;
+  wire  [255:0]       axi_wdata;
+  wire                axi_wlast;
+  logic               axi_bvalid;
+  wire                axi_bready;
+  wire                axi_arvalid;
+  wire  [3:0]         axi_arid;
+  wire  [39:0]        axi_araddr;
+  wire  [7:0]         axi_arlen;
+  wire                axi_rready;
+
+  // sequencer side
+  logic               st_cmd_valid;
+  wire                st_cmd_ready;
+  logic [34:0]        st_cmd_addr;
+  wire                st_done_valid;
+  wire                st_done_op;
+  wire                st_done_error;
+  logic [5:0]         st_reg_addr;
+  wire  [31:0]        st_reg_rd_data;
+  wire  [1:0]         scan_out;
+
+  zsr_stream dut (
+    .clk             (clk),
+    .rst_n           (rst_n),
+    .scan_en         (1'b0),
+    .scan_in         (2'b00),
+    .scan_out        (scan_out),
+    .l0_sv_valid     (sv_valid[0]),
+    .l0_sv_data      (sv_data[0]),
+    .l0_sv_hdr_valid (sv_hdr_valid[0]),
+    .l0_sv_hdr       (sv_hdr[0]),
+    .l0_sv_credit    (sv_credit[0]),
+    .l0_rl_valid     (rl_valid[0]),
+    .l0_rl_data      (rl_data[0]),
+    .l0_rl_hdr_valid (rl_hdr_valid[0]),
+    .l0_rl_hdr       (rl_hdr[0]),
+    .l0_rl_credit    (1'b0),
+    .l1_sv_valid     (sv_valid[1]),
+    .l1_sv_data      (sv_data[1]),
+    .l1_sv_hdr_valid (sv_hdr_valid[1]),
+    .l1_sv_hdr       (sv_hdr[1]),
+    .l1_sv_credit    (sv_credit[1]),
+    .l1_rl_valid     (rl_valid[1]),
+    .l1_rl_data      (rl_data[1]),
+    .l1_rl_hdr_valid (rl_hdr_valid[1]),
+    .l1_rl_hdr       (rl_hdr[1]),
+    .l1_rl_credit    (1'b0),
+    .l2_sv_valid     (sv_valid[2]),
+    .l2_sv_data      (sv_data[2]),
+    .l2_sv_hdr_valid (sv_hdr_valid[2]),
+    .l2_sv_hdr       (sv_hdr[2]),
+    .l2_sv_credit    (sv_credit[2]),
+    .l2_rl_valid     (rl_valid[2]),
+    .l2_rl_data      (rl_data[2]),
+    .l2_rl_hdr_valid (rl_hdr_valid[2]),
+    .l2_rl_hdr       (rl_hdr[2]),
+    .l2_rl_credit    (1'b0),
+    .l3_sv_valid     (sv_valid[3]),
+    .l3_sv_data      (sv_data[3]),
+    .l3_sv_hdr_valid (sv_hdr_valid[3]),
+    .l3_sv_hdr       (sv_hdr[3]),
+    .l3_sv_credit    (sv_credit[3]),
+    .l3_rl_valid     (rl_valid[3]),
+    .l3_rl_data      (rl_data[3]),
+    .l3_rl_hdr_valid (rl_hdr_valid[3]),
+    .l3_rl_hdr       (rl_hdr[3]),
+    .l3_rl_credit    (1'b0),
+    .axi_awvalid     (axi_awvalid),
+    .axi_awready     (1'b1),
+    .axi_awid        (axi_awid),
+    .axi_awaddr      (axi_awaddr),
+    .axi_awlen       (axi_awlen),
+    .axi_wvalid      (axi_wvalid),
+    .axi_wready      (1'b1),
+    .axi_wdata       (axi_wdata),
+    .axi_wlast       (axi_wlast),
+    .axi_bvalid      (axi_bvalid),
+    .axi_bready      (axi_bready),
+    .axi_bid         (4'd0),
+    .axi_bresp       (2'b00),
+    .axi_arvalid     (axi_arvalid),
+    .axi_arready     (1'b0),
+    .axi_arid        (axi_arid),
+    .axi_araddr      (axi_araddr),
+    .axi_arlen       (axi_arlen),
+    .axi_rvalid      (1'b0),
+    .axi_rready      (axi_rready),
+    .axi_rid         (4'd0),
+    .axi_rdata       (256'd0),
+    .axi_rresp       (2'b00),
+    .axi_rlast       (1'b0),
+    .st_cmd_valid    (st_cmd_valid),
+    .st_cmd_ready    (st_cmd_ready),
+    .st_cmd_op       (1'b0),
+    .st_cmd_addr     (st_cmd_addr),
+    .st_done_valid   (st_done_valid),
+    .st_done_op      (st_done_op),
+    .st_done_error   (st_done_error),
+    .st_reg_addr     (st_reg_addr),
+    .st_reg_rd_data  (st_reg_rd_data)
+  );
+
+  function automatic void fail(string text);
+    failures++;
+    if (failures == 1)
+      first_failure = text;
+    if (failures <= 20)
+      $display("[%0t] ERROR %s: %s", $time, test_name, text);
+  endfunction
+
+  task automatic finish_run();
+    $display("run %s ended at cycle %0d with %0d failures", test_name, cycle, failures);
+    if (failures == 0)
+      $display("BENCH PASS");
+    else begin
+      $display("BENCH FAIL %s", first_failure);
+      $error("%s", first_failure);
+    end
+    $finish;
+  endtask
+
+  function automatic int block_words(logic [15:0] header);
+    int words;
+    words = header[4:0] > 16 ? 12 : (int'(header[4:0]) + 1) / 2 + 1;
+    return words + (header[5] ? 4 : 0);
+  endfunction
+
+  function automatic int raw_count(logic [15:0] headers [16]);
+    int count;
+    count = 0;
+    foreach (headers[k])
+      if (headers[k][4:0] > 16)
+        count++;
+    return count;
+  endfunction
+
+  // Lane links: headers of a quadrant, then its words under credit. A lane
+  // sends a tile's headers once the stream unit has taken its save, and
+  // while at most one earlier tile of it is not yet done, as the sequencer
+  // keeps it.
+  logic [63:0] quadrant_headers [4][$];
+  int          quadrant_words [4][$];
+  int          header_step [4];
+  int          headed [4];
+  int          words_left [4];
+  int          credits [4];
+  int          word_serial [4];
+
+  initial begin
+    for (int q = 0; q < 4; q++) begin
+      header_step[q] = 0;
+      headed[q] = 0;
+      words_left[q] = 0;
+      credits[q] = 10;
+      word_serial[q] = 0;
+    end
+  end
+
+  int words_queue [4][$];
+
+  always @(posedge clk) begin
+    for (int q = 0; q < 4; q++) begin
+      if (!rst_n || !reset_seen) begin
+        sv_hdr_valid[q] <= 1'b0;
+        sv_valid[q] <= 1'b0;
+      end else begin
+        if (sv_credit[q])
+          credits[q]++;
+
+        // headers
+        if (header_step[q] == 0 && quadrant_headers[q].size() > 0 && headed[q] < saves_sent
+            && headed[q] - saves_done < 2)
+          header_step[q] = 1;
+        if (header_step[q] > 0) begin
+          sv_hdr_valid[q] <= 1'b1;
+          sv_hdr[q] <= quadrant_headers[q][0][16*(header_step[q]-1) +: 16];
+          if (header_step[q] == 4) begin
+            void'(quadrant_headers[q].pop_front());
+            words_queue[q].push_back(quadrant_words[q].pop_front());
+            headed[q]++;
+            header_step[q] = 0;
+          end else
+            header_step[q]++;
+        end else
+          sv_hdr_valid[q] <= 1'b0;
+
+        // words, never ahead of their quadrant's last header
+        if (words_left[q] == 0 && words_queue[q].size() > 0)
+          words_left[q] = words_queue[q].pop_front();
+        if (words_left[q] > 0 && credits[q] > 0) begin
+          sv_valid[q] <= 1'b1;
+          sv_data[q] <= {32'(q), 32'(word_serial[q]), 64'h5a5a_0000_0000_a5a5};
+          word_serial[q]++;
+          credits[q]--;
+          words_left[q]--;
+        end else
+          sv_valid[q] <= 1'b0;
+      end
+    end
+  end
+
+  // axi slave: every ready high, one write response per burst unless held
+  logic b_hold;
+  int aw_count;
+  int wlast_count;
+  int b_count;
+  int w_beats;
+
+  always @(posedge clk) begin
+    if (!rst_n || !reset_seen) begin
+      axi_bvalid <= 1'b0;
+      aw_count = 0;
+      wlast_count = 0;
+      b_count = 0;
+    end else begin
+      if (axi_awvalid)
+        aw_count++;
+      if (axi_wvalid)
+        w_beats++;
+      if (axi_wvalid && axi_wlast)
+        wlast_count++;
+      if (axi_bvalid && axi_bready)
+        b_count++;
+      axi_bvalid <= !b_hold && (aw_count < wlast_count ? aw_count : wlast_count) > b_count;
+    end
+  end
+
+  // save commands
+  logic [34:0] command_queue [$];
+  int          saves_sent;
+  int          saves_done;
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      reset_seen <= 1'b1;
+      st_cmd_valid <= 1'b0;
+      saves_sent = 0;
+      saves_done = 0;
+    end else if (reset_seen) begin
+      if (st_cmd_valid && st_cmd_ready) begin
+        void'(command_queue.pop_front());
+        saves_sent++;
+      end
+      if (st_done_valid) begin
+        saves_done++;
+        if (st_done_op || st_done_error)
+          fail($sformatf("st_done with op %0d error %0d", st_done_op, st_done_error));
+      end
+      if (command_queue.size() > 0) begin
+        st_cmd_valid <= 1'b1;
+        st_cmd_addr <= command_queue[0];
+      end else
+        st_cmd_valid <= 1'b0;
+    end
+  end
+
+  // RAW_BLOCKS is read in every cycle, so every update meets a read in its
+  // own cycle. A read must return the value before or after each update in
+  // turn, never another one.
+  int   expected [$];
+  int   expected_index;
+  logic checking;
+  int   steps_seen;
+
+  always @(posedge clk) begin
+    cycle <= cycle + 1;
+    if (checking && rst_n) begin
+      logic [31:0] seen;
+      seen = st_reg_rd_data;
+      if (seen[31:16] != 16'd0)
+        fail($sformatf("RAW_BLOCKS reads %h, bits 31:16 set", seen));
+      if (expected_index + 1 < expected.size() && int'(seen) == expected[expected_index + 1]) begin
+        expected_index++;
+        steps_seen++;
+      end else if (int'(seen) != expected[expected_index])
+        fail($sformatf("RAW_BLOCKS reads %0d, expected %0d%s", seen, expected[expected_index],
+                       expected_index + 1 < expected.size() ? $sformatf(" or %0d", expected[expected_index + 1]) : ""));
+    end
+  end
+
+  function automatic void expect_value(int value);
+    if (value != expected[expected.size() - 1])
+      expected.push_back(value);
+  endfunction
+
+  // a save run: the first save finds the unit empty, the others queue behind it
+  int run_total;
+
+  task automatic start_run();
+    expect_value(0);
+    run_total = 0;
+  endtask
+
+  task automatic save_tile(logic [15:0] headers [16]);
+    int lane_words [4];
+    for (int q = 0; q < 4; q++) begin
+      logic [63:0] group;
+      lane_words[q] = 0;
+      for (int k = 0; k < 4; k++) begin
+        group[16*k +: 16] = headers[4*q+k];
+        lane_words[q] += block_words(headers[4*q+k]);
+      end
+      quadrant_headers[q].push_back(group);
+      quadrant_words[q].push_back(lane_words[q]);
+    end
+    command_queue.push_back(35'h0_0040_0000 + 35'(saves_sent * 136));
+    run_total += raw_count(headers);
+    if (run_total > 65535)
+      run_total = 65535;
+    expect_value(run_total);
+  endtask
+
+  task automatic wait_saves(int limit);
+    int waited;
+    waited = 0;
+    while (command_queue.size() > 0 || st_cmd_valid || saves_done < saves_sent) begin
+      @(posedge clk);
+      waited++;
+      if (waited == limit) begin
+        fail($sformatf("%0d saves still outstanding after %0d cycles", saves_sent - saves_done, limit));
+        finish_run();
+      end
+    end
+    repeat (8) @(posedge clk);
+  endtask
+
+  task automatic check_settled(string what);
+    if (expected_index != expected.size() - 1)
+      fail($sformatf("%s: RAW_BLOCKS stopped at %0d of %0d values, at %0d", what, expected_index + 1,
+                     expected.size(), expected[expected_index]));
+    $display("%s: RAW_BLOCKS %0d", what, expected[expected_index]);
+  endtask
+
+  function automatic void fill_headers(output logic [15:0] headers [16], input logic [15:0] value);
+    foreach (headers[k])
+      headers[k] = value;
+  endfunction
+
+  task automatic core_reset(int cycles);
+    @(posedge clk);
+    #(period_ns * 0.3);
+    rst_n = 1'b0;
+    checking = 1'b0;
+    for (int q = 0; q < 4; q++) begin
+      quadrant_headers[q].delete();
+      quadrant_words[q].delete();
+      words_queue[q].delete();
+      header_step[q] = 0;
+      headed[q] = 0;
+      words_left[q] = 0;
+      credits[q] = 10;
+    end
+    command_queue.delete();
+    repeat (cycles) @(posedge clk);
+    #(period_ns * 0.4);
+    rst_n = 1'b1;
+  endtask
+
+  // the first read after a reset, addressed in the first cycle that rst_n is high
+  task automatic read_after_reset();
+    if (st_reg_addr != RAW_BLOCKS_WORD)
+      fail("read address not held through the reset");
+    repeat (2) @(posedge clk);
+    #(period_ns * 0.1);
+    if (st_reg_rd_data != 32'd0)
+      fail($sformatf("the first read after the core reset gives %h", st_reg_rd_data));
+    expected.delete();
+    expected.push_back(0);
+    expected_index = 0;
+    checking = 1'b1;
+  endtask
+
+  // runs of a few tiles, the codes that count, a reset in mid-run
+  task automatic test_runs();
+    logic [15:0] headers [16];
+    int taken;
+
+    // a run of six tiles: all raw, stencil raw alone, raw codes 17 to 31 among
+    // planes, one raw, all code 17, all width 16
+    start_run();
+    fill_headers(headers, RAW);
+    save_tile(headers);
+    fill_headers(headers, PLANE_16_SRAW);
+    save_tile(headers);
+    fill_headers(headers, PLANE_EXACT);
+    headers[0] = RAW_17;
+    headers[5] = RAW_31;
+    headers[6] = RAW_SRAW;
+    headers[10] = PLANE_16;
+    headers[15] = RAW;
+    save_tile(headers);
+    fill_headers(headers, PLANE_EXACT);
+    headers[12] = RAW;
+    save_tile(headers);
+    fill_headers(headers, RAW_17);
+    save_tile(headers);
+    fill_headers(headers, PLANE_16);
+    save_tile(headers);
+    wait_saves(6000);
+    check_settled("after a run of six tiles");
+
+    // held while the unit is idle
+    repeat (200) @(posedge clk);
+    check_settled("200 cycles later");
+
+    // a new run restarts from zero
+    start_run();
+    fill_headers(headers, PLANE_EXACT);
+    headers[3] = RAW;
+    headers[9] = RAW_SRAW;
+    save_tile(headers);
+    wait_saves(2000);
+    check_settled("after a run of one tile");
+
+    // a run of eight tiles, reset after the third is counted
+    start_run();
+    for (int t = 0; t < 8; t++) begin
+      fill_headers(headers, PLANE_EXACT);
+      for (int k = 0; k <= t; k++)
+        headers[2 * k] = RAW;
+      save_tile(headers);
+    end
+    while (expected[expected_index] != 6)
+      @(posedge clk);
+    $display("core reset at RAW_BLOCKS %0d", expected[expected_index]);
+    core_reset(20);
+    read_after_reset();
+
+    // the first run after the reset
+    start_run();
+    fill_headers(headers, RAW);
+    headers[1] = PLANE_EXACT;
+    save_tile(headers);
+    fill_headers(headers, RAW);
+    save_tile(headers);
+    wait_saves(4000);
+    check_settled("after the first run after the reset");
+
+    // The stream unit holds eight saves: with the write responses held, it
+    // takes an eighth after a pause with seven in it, and not a ninth, and
+    // the run goes on when they are let go.
+    b_hold = 1'b1;
+    taken = saves_sent;
+    start_run();
+    for (int t = 0; t < 10; t++) begin
+      if (t == 7)
+        repeat (200) @(posedge clk);
+      fill_headers(headers, PLANE_EXACT);
+      headers[t] = RAW;
+      save_tile(headers);
+    end
+    repeat (400) @(posedge clk);
+    if (saves_sent - taken != 8)
+      fail($sformatf("the stream unit took %0d saves with every write response held, expected 8", saves_sent - taken));
+    b_hold = 1'b0;
+    wait_saves(4000);
+    check_settled("after a run held at eight saves");
+  endtask
+
+  // A run of 4,098 tiles that reaches 65,530 with its 4,096th and would pass
+  // 65,535 with its 4,097th. A tile counts at most 16 blocks, so no shorter
+  // run reaches the limit.
+  task automatic test_saturation();
+    logic [15:0] headers [16];
+
+    start_run();
+    for (int t = 0; t < 4098; t++) begin
+      fill_headers(headers, RAW);
+      if (t == 4094)
+        for (int k = 10; k < 16; k++)
+          headers[k] = PLANE_EXACT;
+      if (t == 4097) begin
+        fill_headers(headers, PLANE_EXACT);
+        headers[7] = RAW;
+      end
+      save_tile(headers);
+      while (command_queue.size() > 8)
+        @(posedge clk);
+    end
+    if (expected[expected.size() - 2] != 65530 || expected[expected.size() - 1] != 65535)
+      fail("the run does not pass the limit from 65,530");
+    wait_saves(8000);
+    check_settled("after a tile of 16 at 65,530 and one more");
+
+    // the next run starts from zero
+    start_run();
+    fill_headers(headers, PLANE_EXACT);
+    headers[0] = RAW;
+    headers[1] = RAW;
+    headers[2] = RAW;
+    save_tile(headers);
+    wait_saves(2000);
+    check_settled("after a new run of one tile");
+  endtask
+
+  // watchdog
+  longint cycle_limit;
+
+  always @(posedge clk) begin
+    if (cycle > cycle_limit) begin
+      fail($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
+      finish_run();
+    end
+  end
+
+  initial begin
+    cycle = 0;
+    failures = 0;
+    checking = 1'b0;
+    steps_seen = 0;
+    expected_index = 0;
+    saves_sent = 0;
+    saves_done = 0;
+    w_beats = 0;
+    b_hold = 1'b0;
+    reset_seen = 1'b0;
+    st_reg_addr = RAW_BLOCKS_WORD;
+    sv_data = '0;
+    sv_hdr = '0;
+    sv_valid = '0;
+    sv_hdr_valid = '0;
+    st_cmd_valid = 1'b0;
+    st_cmd_addr = '0;
+    test_name = "none";
+    void'($value$plusargs("test=%s", test_name));
+    cycle_limit = test_name == "saturation" ? 600000 : 40000;
+
+    rst_n = 1'b1;
+    repeat (2) @(posedge clk);
+    #(period_ns * 0.3);
+    rst_n = 1'b0;
+    repeat (8) @(posedge clk);
+    #(period_ns * 0.4);
+    rst_n = 1'b1;
+    read_after_reset();
+
+    case (test_name)
+      "runs":       test_runs();
+      "saturation": test_saturation();
+      default:      fail($sformatf("unknown test %s", test_name));
+    endcase
+    finish_run();
+  end
+
+endmodule
--- a/tb/zsr_tb.sv
+++ b/tb/zsr_tb.sv
@@ -13,6 +13,7 @@
   localparam logic [11:0] REG_STREAM_STATUS     = 12'h100;
   localparam logic [11:0] REG_LAST_SAVE_BEATS   = 12'h104;
   localparam logic [11:0] REG_LAST_RELOAD_BEATS = 12'h108;
+  localparam logic [11:0] REG_RAW_BLOCKS        = 12'h10C;
 
   localparam logic [31:0] ID_VALUE = 32'h5A53_5201;
 
@@ -2473,6 +2474,8 @@
     expect_errors(6'b0);
   endtask
 
+  `include "zsr_tb_raw_blocks.svh"
+
   // SAVES_DONE through the carries out of its low two bytes. A save that names a
   // slot out of range ends at the head of its queue without touching the lanes,
   // which is the fastest way to end 65,536 of them, about three cycles each.
@@ -2643,7 +2646,7 @@
       fail($sformatf("%0d of 8 accesses started back to back", u_apb.back_to_back_accesses - chained));
 
     // stream window words with no register read 0 and take no write
-    stream_free = '{12'h10C, 12'h110, 12'h1FC};
+    stream_free = '{12'h110, 12'h114, 12'h1FC};
     foreach (stream_free[i]) begin
       apb_access(1'b1, stream_free[i], 32'hffff_ffff, data, error);
       if (error)
@@ -2798,6 +2801,7 @@
       "reset_apb":  test_reset_apb();
       "errors":     test_errors();
       "hazards":    test_hazards();
+      "raw_blocks": test_raw_blocks();
       "random":     test_random(seed);
       "apb":        test_apb();
       "counters":   test_counters();
--- /dev/null
+++ b/tb/zsr_tb_raw_blocks.svh
@@ -0,0 +1,94 @@
+  // RAW_BLOCKS over APB: a read must give the value before or after each
+  // count of the run in turn, starting from what the last run left
+  int raw_values [$];
+  int raw_index;
+
+  function automatic void raw_run(int previous, int tiles [$]);
+    int total;
+    raw_values = '{previous};
+    raw_index = 0;
+    total = 0;
+    if (previous != 0)
+      raw_values.push_back(0);
+    foreach (tiles[i]) begin
+      for (int k = 0; k < 16; k++)
+        if (image_vectors[129 * tiles[i]][16 * k +: 5] > 16)
+          total++;
+      if (total != raw_values[raw_values.size() - 1])
+        raw_values.push_back(total);
+    end
+  endfunction
+
+  task automatic raw_poll(string what);
+    logic [31:0] data;
+    apb_read(REG_RAW_BLOCKS, data);
+    $display("RAW_BLOCKS reads %0d %s", data, what);
+    while (raw_index < raw_values.size() && int'(data) != raw_values[raw_index])
+      raw_index++;
+    if (raw_index == raw_values.size())
+      fail($sformatf("RAW_BLOCKS reads %0d %s, which is not the next count of the run", data, what));
+  endtask
+
+  task automatic raw_save_run(int previous, int tiles [$], int first_slot);
+    command_record records_of_run [$];
+    raw_run(previous, tiles);
+    foreach (tiles[i]) begin
+      load_entry(i, tiles[i]);
+      records_of_run.push_back(send(SAVE, first_slot + i, i, region(first_slot + i)));
+    end
+    while (!records_of_run[records_of_run.size() - 1].done && raw_index < raw_values.size())
+      raw_poll("during a save run");
+    wait_idle(20000);
+    expect_register(REG_RAW_BLOCKS, raw_values[raw_values.size() - 1], "RAW_BLOCKS after a save run");
+  endtask
+
+  task automatic test_raw_blocks();
+    command_record rec;
+    int base;
+
+    expect_register(REG_RAW_BLOCKS, 0, "RAW_BLOCKS after the core reset");
+
+    // 16, 0 (raw stencil alone), 4, 4 and 8 raw-escape blocks
+    raw_save_run(0, '{61, 29, 28, 3, 24}, 0);
+
+    // a write has no effect and no error
+    apb_write(REG_RAW_BLOCKS, 32'hffff_ffff);
+    expect_register(REG_RAW_BLOCKS, 32, "RAW_BLOCKS after a write");
+
+    // a reload leaves the count alone
+    rec = send(RELOAD, 8, 9, region(0));
+    wait_done(rec, 5000);
+    expect_register(REG_RAW_BLOCKS, 32, "RAW_BLOCKS after a reload");
+
+    // APB reset alone, with an access in its first pclk cycle after it
+    @(posedge pclk);
+    #0.7;
+    presetn = 1'b0;
+    repeat (6) @(posedge pclk);
+    #0.9;
+    presetn = 1'b1;
+    expect_register(REG_RAW_BLOCKS, 32, "RAW_BLOCKS in the first access after the APB reset");
+
+    // the next run restarts from zero
+    raw_save_run(32, '{0, 62}, 5);
+
+    // core reset in mid-run, with an access in its first cycle after it
+    raw_run(raw_values[raw_values.size() - 1], '{63, 61});
+    load_entry(10, 63);
+    load_entry(11, 61);
+    base = saves_w_beats();
+    void'(send(SAVE, 12, 10, region(12)));
+    void'(send(SAVE, 13, 11, region(13)));
+    while (saves_w_beats() < base + 60)
+      @(posedge clk);
+    raw_poll("in mid-run");
+    fork
+      core_reset(40);
+      begin
+        @(posedge rst_n);
+        check_first_cycle_after_reset(REG_RAW_BLOCKS, 1'b0, 32'h0);
+      end
+    join
+    raw_save_run(0, '{28}, 14);
+  endtask
+
