module zsr_stream_save (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,
  input  wire          cmd_push,
  input  wire [34:0]   cmd_addr,
  output wire [3:0]    saves_in_unit,
  input  wire [3:0]    group_valid,
  input  wire [255:0]  group_headers,
  output wire          group_pop,
  input  wire [3:0]    word_arrive,
  input  wire [511:0]  head_words,
  input  wire [511:0]  next_words,
  output wire [7:0]    word_pop,
  output wire          axi_awvalid,
  input  wire          axi_awready,
  output wire [39:0]   axi_awaddr,
  output wire [7:0]    axi_awlen,
  output wire          axi_wvalid,
  input  wire          axi_wready,
  output wire [255:0]  axi_wdata,
  output wire          axi_wlast,
  input  wire          axi_bvalid,
  output wire          axi_bready,
  input  wire [1:0]    axi_bresp,
  output wire          done_fire,
  output wire          done_error,
  output wire [7:0]    done_beats
);

  // save places
  // Eight places, of which the top fills at most four, so a save never
  // takes the command ready low and holds a reload back.
  reg [34:0] entry_addr [0:7];
  reg [7:0]  entry_beats [0:7];
  reg [3:0]  entry_bursts [0:7];
  reg [7:0]  entry_sized;
  reg [3:0]  alloc_pointer;
  reg [3:0]  setup_pointer;
  reg [3:0]  aw_pointer;
  reg [3:0]  done_pointer;

  assign saves_in_unit = alloc_pointer - done_pointer;

  always @(posedge clk) begin
    if (cmd_push)
      entry_addr[alloc_pointer[2:0]] <= cmd_addr;
  end

  // setup, first stage: header beat and lane word counts
  // The stage holds a tile from its setup until its header beat is on W and
  // is that beat's source, so the next setup starts two cycles after the
  // beat, over 60 cycles before a 2:1 tile needs it. The header places are
  // freed a cycle after the setup, which the held stage covers.
  reg         stage_valid;
  reg         stage_loaded;
  reg         stage_described;
  reg [255:0] stage_header;
  reg [27:0]  stage_words;
  reg [2:0]   stage_entry;
  reg         descriptor_valid;
  reg         header_pop;

  wire header_sent;
  wire stage_describe = stage_valid & !stage_loaded & !stage_described & !descriptor_valid;
  wire setup_fire = (setup_pointer != alloc_pointer) & (&group_valid) & !stage_valid;

  assign group_pop = header_pop;

  always @(posedge clk) begin
    if (setup_fire)
      stage_entry <= setup_pointer[2:0];
  end

  // clock gated, because it loads once a tile
  wire stage_clock;

  zsr_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (setup_fire),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  always @(posedge stage_clock) begin
    stage_header <= group_headers;
  end

  // word counts a cycle after the beat
  wire [27:0] stage_header_words;

  zsr_tile_words u_stage_words (
    .header_beat (stage_header),
    .lane_words  (stage_header_words)
  );

  always @(posedge clk) begin
    if (stage_loaded)
      stage_words <= stage_header_words;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_loaded <= 1'b0;
      stage_described <= 1'b0;
      header_pop <= 1'b0;
      setup_pointer <= 4'd0;
    end else begin
      stage_valid <= setup_fire | (stage_valid & !header_sent);
      stage_loaded <= setup_fire;
      stage_described <= stage_valid & !header_sent & (stage_described | stage_describe);
      header_pop <= setup_fire;
      if (setup_fire)
        setup_pointer <= setup_pointer + 4'd1;
    end
  end

  // setup, second stage: beats per lane, tile length and burst count
  wire [23:0] stage_lane_beats;
  wire [3:0]  stage_odd;

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_lane_beats
      wire [6:0] words = stage_words[7*q+6:7*q];
      assign stage_lane_beats[6*q+5:6*q] = words[6:1] + {5'd0, words[0]};
      assign stage_odd[q] = words[0];
    end
  endgenerate

  wire [7:0] stage_total = {2'b00, stage_lane_beats[5:0]} + {2'b00, stage_lane_beats[11:6]}
                         + {2'b00, stage_lane_beats[17:12]} + {2'b00, stage_lane_beats[23:18]};
  wire [3:0] stage_offset = entry_addr[stage_entry][3:0];
  // verilator lint_off UNUSEDSIGNAL
  wire [7:0] stage_last_offset = {4'd0, stage_offset} + stage_total;
  // verilator lint_on UNUSEDSIGNAL
  wire [3:0] stage_bursts = stage_last_offset[7:4] + 4'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_sized <= 8'd0;
    end else begin
      if (stage_describe)
        entry_sized[stage_entry] <= 1'b1;
      if (done_fire)
        entry_sized[done_pointer[2:0]] <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (stage_describe) begin
      entry_beats[stage_entry] <= stage_total + 8'd1;
      entry_bursts[stage_entry] <= stage_bursts;
    end
  end

  // descriptor for the interleave, of the tile in the stage
  reg [35:0] descriptor;

  always @(posedge clk) begin
    if (stage_describe)
      descriptor <= {stage_total, stage_odd, stage_lane_beats};
  end

  // interleave and pick queue with a head register
  // The head loads from the queue alone, so the interleave stays off the
  // paths to the merge buffers. This costs a cycle only after the queue ran
  // empty, at the first tile after an idle W.
  reg [4:0] pick_fifo [0:3];
  reg [1:0] pick_write;
  reg [1:0] pick_read;
  reg [2:0] pick_count;
  reg       head_valid;
  reg       head_is_header;
  reg [1:0] head_lane;
  reg       head_single;
  reg       head_last;
  reg       head_go;

  wire       generator_busy;
  wire [1:0] generator_pick;
  wire       generator_single;
  wire       generator_last;

  wire pick_room = !pick_count[2];
  wire generator_load = !generator_busy & descriptor_valid & pick_room;
  wire generator_step = generator_busy & pick_room;
  wire pick_push = generator_load | generator_step;

  zsr_interleave u_interleave (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (generator_load),
    .lane_beats  (descriptor[23:0]),
    .lane_odd    (descriptor[27:24]),
    .total_beats (descriptor[35:28]),
    .step        (generator_step),
    .busy        (generator_busy),
    .pick        (generator_pick),
    .pick_single (generator_single),
    .pick_last   (generator_last)
  );

  // entry fields: header, lane, single word, last of tile
  wire [4:0] pick_entry = generator_load ? 5'b10000 : {1'b0, generator_pick, generator_single, generator_last};

  wire       beat_fire;
  wire       head_load = !head_valid | beat_fire;
  wire       pick_empty = pick_count == 3'd0;
  wire [4:0] next_head = pick_fifo[pick_read];
  wire       fifo_pop = head_load & !pick_empty;

  always @(posedge clk) begin
    if (!rst_n) begin
      descriptor_valid <= 1'b0;
      pick_write <= 2'd0;
      pick_read <= 2'd0;
      pick_count <= 3'd0;
      head_valid <= 1'b0;
    end else begin
      descriptor_valid <= stage_describe | (descriptor_valid & !generator_load);
      if (pick_push)
        pick_write <= pick_write + 2'd1;
      if (fifo_pop)
        pick_read <= pick_read + 2'd1;
      pick_count <= pick_count + {2'd0, pick_push} - {2'd0, fifo_pop};
      if (head_load)
        head_valid <= !pick_empty;
    end
  end

  always @(posedge clk) begin
    if (pick_push)
      pick_fifo[pick_write] <= pick_entry;
    if (head_load)
      {head_is_header, head_lane, head_single, head_last} <= next_head;
  end

  // write control
  reg  [3:0] write_offset;

  wire         w_room;
  wire [3:0]   beat_offset = head_is_header ? stage_offset : write_offset;
  wire         beat_last = (beat_offset == 4'd15) | (!head_is_header & head_last);

  assign beat_fire = head_go;
  assign header_sent = beat_fire & head_is_header;

  // Whether the head's beat goes is decided a cycle ahead, from the words
  // each lane will hold and the room in the W slice, and each merge buffer
  // gets its pop in a register. Each lane's word count is kept here as
  // well, from the buffer's arrivals and the pops, so that only the arrival
  // bit crosses the unit. The words a lane holds next cycle are its count
  // and arrival less this cycle's pop, as in the buffer.
  wire       payload_fire = beat_fire & !head_is_header;
  wire [1:0] pop_words = head_single ? 2'd1 : 2'd2;
  wire [3:0] has_one;
  wire [3:0] has_two;

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_words
      reg  [3:0] count;
      wire [1:0] popped = (payload_fire & (head_lane == lane)) ? pop_words : 2'd0;
      wire [3:0] count_next = count + {3'd0, word_arrive[lane]} - {2'd0, popped};

      always @(posedge clk) begin
        if (!rst_n)
          count <= 4'd0;
        else
          count <= count_next;
      end

      assign has_one[lane] = count_next != 4'd0;
      assign has_two[lane] = count_next[3:1] != 3'd0;
    end
  endgenerate

  wire       upcoming_valid = head_load ? !pick_empty : head_valid;
  wire [3:0] upcoming = head_load ? next_head[4:1] : {head_is_header, head_lane, head_single};
  wire       upcoming_words = upcoming[0] ? has_one[upcoming[2:1]] : has_two[upcoming[2:1]];
  wire       upcoming_go = upcoming_valid & (upcoming[3] | upcoming_words) & w_room;

  always @(posedge clk) begin
    if (!rst_n)
      head_go <= 1'b0;
    else
      head_go <= upcoming_go;
  end

  // one pop register for each lane, decoded with constant selects
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane_pop
      reg [1:0] pop;

      always @(posedge clk) begin
        if (!rst_n)
          pop <= 2'd0;
        else if (upcoming_go & !upcoming[3] & (upcoming[2:1] == lane))
          pop <= upcoming[0] ? 2'd1 : 2'd2;
        else
          pop <= 2'd0;
      end

      assign word_pop[2*lane +: 2] = pop;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      write_offset <= 4'd0;
    else if (beat_fire)
      write_offset <= beat_offset + 4'd1;
  end

  // W data selects, one-hot and loaded with the head
  // bits 3:0 lanes 0 to 3, 4 the header beat
  wire [4:0] low_select_next;
  wire [4:0] high_select_next;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_select
      wire on_lane = !next_head[4] & (next_head[3:2] == lane);

      assign low_select_next[lane] = on_lane;
      assign high_select_next[lane] = on_lane & !next_head[1];
    end
  endgenerate

  assign low_select_next[4] = next_head[4];
  assign high_select_next[4] = next_head[4];

  // W data, and-or under one copy of the selects for each 32-bit group: the
  // head word of a lane in the low half, the word after it in the high half
  wire [255:0] beat_data;

  genvar group;
  generate
    for (group = 0; group < 8; group = group + 1) begin : g_w_group
      localparam WORD_BIT = 32 * (group % 4);

      reg [4:0] select;

      // kept, because synthesis would otherwise merge the equal copies
      (* keep *)
      always @(posedge clk) begin
        if (head_load)
          select <= (group < 4) ? low_select_next : high_select_next;
      end

      wire [127:0] lane_words;

      for (lane = 0; lane < 4; lane = lane + 1) begin : g_source
        assign lane_words[32*lane +: 32] = (group < 4) ? head_words[128*lane + WORD_BIT +: 32]
                                                       : next_words[128*lane + WORD_BIT +: 32];
      end

      wire [159:0] sources = {stage_header[32*group +: 32], lane_words};

      reg [31:0] picked;
      integer s;

      always @(*) begin
        picked = 32'd0;
        for (s = 0; s < 5; s = s + 1)
          picked = picked | ({32{select[s]}} & sources[32*s +: 32]);
      end

      assign beat_data[32*group +: 32] = picked;
    end
  endgenerate

  zsr_stream_w_slice #(
    .WIDTH (257)
  ) u_w_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (beat_fire),
    .push_data ({beat_last, beat_data}),
    .room      (w_room),
    .out_valid (axi_wvalid),
    .out_data  ({axi_wlast, axi_wdata}),
    .out_ready (axi_wready)
  );

  // write addresses, cut at every 512-byte boundary
  reg        aw_active;
  reg [34:0] aw_cursor;
  reg [7:0]  aw_remaining;

  wire       aw_free;
  wire [4:0] aw_room = 5'd16 - {1'b0, aw_cursor[3:0]};
  wire [7:0] aw_burst = (aw_remaining < {3'd0, aw_room}) ? aw_remaining : {3'd0, aw_room};
  wire       aw_push = aw_active & aw_free;
  wire       aw_start = !aw_active & (aw_pointer != alloc_pointer) & entry_sized[aw_pointer[2:0]];

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_active <= 1'b0;
      aw_pointer <= 4'd0;
    end else if (aw_start) begin
      aw_active <= 1'b1;
    end else if (aw_push & (aw_remaining == aw_burst)) begin
      aw_active <= 1'b0;
      aw_pointer <= aw_pointer + 4'd1;
    end
  end

  always @(posedge clk) begin
    if (aw_start) begin
      aw_cursor <= entry_addr[aw_pointer[2:0]];
      aw_remaining <= entry_beats[aw_pointer[2:0]];
    end else if (aw_push) begin
      aw_cursor <= {aw_cursor[34:4] + 31'd1, 4'd0};
      aw_remaining <= aw_remaining - aw_burst;
    end
  end

  wire [7:0] aw_len = aw_burst - 8'd1;

  zsr_stream_slice #(
    .WIDTH (48)
  ) u_aw_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (aw_push),
    .push_data ({aw_len, aw_cursor, 5'd0}),
    .free      (aw_free),
    .out_valid (axi_awvalid),
    .out_data  ({axi_awlen, axi_awaddr}),
    .out_ready (axi_awready)
  );

  // write responses, in order on one id
  reg       b_ready;
  reg       b_valid_in;
  reg [1:0] b_resp_in;
  reg [3:0] b_count;
  reg       b_error;

  assign axi_bready = b_ready;

  wire b_error_now = b_error | (b_resp_in != 2'b00);
  wire b_last = (b_count + 4'd1) == entry_bursts[done_pointer[2:0]];

  assign done_fire = b_valid_in & b_last;
  assign done_error = b_error_now;
  assign done_beats = entry_beats[done_pointer[2:0]];

  always @(posedge clk) begin
    if (!rst_n) begin
      b_ready <= 1'b0;
      b_valid_in <= 1'b0;
      b_count <= 4'd0;
      b_error <= 1'b0;
      alloc_pointer <= 4'd0;
      done_pointer <= 4'd0;
    end else begin
      b_ready <= 1'b1;
      b_valid_in <= axi_bvalid & b_ready;
      if (cmd_push)
        alloc_pointer <= alloc_pointer + 4'd1;
      if (done_fire) begin
        b_count <= 4'd0;
        b_error <= 1'b0;
        done_pointer <= done_pointer + 4'd1;
      end else if (b_valid_in) begin
        b_count <= b_count + 4'd1;
        b_error <= b_error_now;
      end
    end
  end

  always @(posedge clk) begin
    b_resp_in <= axi_bresp;
  end

endmodule
