module zsr_stream_reload (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         cmd_push,
  input  wire [34:0]  cmd_addr,
  output wire [2:0]   reloads_in_unit,
  output wire [7:0]   rob_entries,
  output wire         axi_arvalid,
  input  wire         axi_arready,
  output wire [3:0]   axi_arid,
  output wire [39:0]  axi_araddr,
  output wire [7:0]   axi_arlen,
  input  wire         axi_rvalid,
  output wire         axi_rready,
  input  wire [1:0]   axi_rid,
  input  wire [255:0] axi_rdata,
  input  wire [1:0]   axi_rresp,
  output wire [3:0]   rl_valid,
  output wire [511:0] rl_data,
  output wire [3:0]   rl_hdr_valid,
  output wire [63:0]  rl_hdr,
  input  wire [3:0]   rl_credit,
  input  wire         done_block,
  output wire         done_fire,
  output wire         done_error,
  output wire [7:0]   done_beats
);

  // reload places, indexed by read id
  reg [34:0] entry_addr [0:3];
  reg [3:0]  entry_header_in;
  reg [3:0]  entry_sized;
  reg [3:0]  entry_reserved;
  reg [3:0]  entry_error;
  reg [6:0]  entry_rob_base [0:3];
  reg [7:0]  entry_received [0:3];
  reg [23:0] entry_lane_beats [0:3];
  reg [3:0]  entry_odd [0:3];
  reg [7:0]  entry_total [0:3];

  reg [2:0] alloc_pointer;
  reg [2:0] header_pointer;
  reg [2:0] reserve_pointer;
  reg [2:0] generator_pointer;
  reg [2:0] dist_pointer;
  reg [2:0] done_pointer;

  // Each compare of a pointer with the allocation pointer is kept in a
  // register, set from both pointers' next values, so that the command
  // push reaches no decision on its own cycle.
  reg header_request;
  reg reserve_open;
  reg reserve_at_dist;
  reg generator_open;
  reg dist_valid;
  reg next_open;
  reg done_open;

  wire [1:0] dist_entry = dist_pointer[1:0];

  assign reloads_in_unit = alloc_pointer - done_pointer;

  always @(posedge clk) begin
    if (cmd_push)
      entry_addr[alloc_pointer[1:0]] <= cmd_addr;
  end

  // read fifo of two places behind the r channel
  reg [1:0]   r_valid;
  reg [255:0] r_data [0:1];
  reg [1:0]   r_id [0:1];
  reg [1:0]   r_resp [0:1];
  reg         r_write;
  reg         r_read;
  reg         r_ready;
  wire        head_pop;

  assign axi_rready = r_ready;

  wire [1:0] slot_pop = {head_pop & r_read, head_pop & !r_read};
  wire [1:0] slot_keep = r_valid & ~slot_pop;
  wire [1:0] slot_open = ~r_valid & {r_write, !r_write};

  always @(posedge clk) begin
    if (!rst_n) begin
      r_valid <= 2'b00;
      r_write <= 1'b0;
      r_read <= 1'b0;
      r_ready <= 1'b0;
    end else begin
      r_valid <= axi_rvalid ? (slot_keep | (slot_open & {2{r_ready}})) : slot_keep;
      r_write <= axi_rvalid ? (r_write ^ r_ready) : r_write;
      if (head_pop)
        r_read <= !r_read;
      r_ready <= slot_keep == 2'b00;
    end
  end

  integer s;
  always @(posedge clk) begin
    for (s = 0; s < 2; s = s + 1) begin
      if (slot_open[s]) begin
        r_data[s] <= axi_rdata;
        r_id[s] <= axi_rid;
        r_resp[s] <= axi_rresp;
      end
    end
  end

  wire         head_valid = r_valid[r_read];
  wire [255:0] head_data = r_data[r_read];
  wire [1:0]   head_entry = r_id[r_read];
  wire         head_error = r_resp[r_read] != 2'b00;
  wire         head_is_header = !entry_header_in[head_entry];
  wire [7:0]   head_index = entry_received[head_entry];

  // header beats go to each lane's own header places
  wire       header_fire = head_valid & head_is_header;
  wire [3:0] header_write = {4{header_fire}} & (4'd1 << head_entry);

  // tile size, two stages behind the header beat
  wire [27:0] head_words;

  zsr_tile_words u_head_words (
    .header_beat (head_data),
    .lane_words  (head_words)
  );

  reg        size_valid;
  reg [1:0]  size_entry;
  reg [27:0] size_words;

  wire [23:0] size_lane_beats;
  wire [3:0]  size_odd;

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_lane_beats
      wire [6:0] words = size_words[7*q+6:7*q];
      assign size_lane_beats[6*q+5:6*q] = words[6:1] + {5'd0, words[0]};
      assign size_odd[q] = words[0];
    end
  endgenerate

  wire [7:0] size_total = {2'b00, size_lane_beats[5:0]} + {2'b00, size_lane_beats[11:6]}
                        + {2'b00, size_lane_beats[17:12]} + {2'b00, size_lane_beats[23:18]};

  always @(posedge clk) begin
    if (!rst_n)
      size_valid <= 1'b0;
    else
      size_valid <= header_fire;
  end

  always @(posedge clk) begin
    if (header_fire) begin
      size_entry <= head_entry;
      size_words <= head_words;
    end
    if (size_valid) begin
      entry_lane_beats[size_entry] <= size_lane_beats;
      entry_odd[size_entry] <= size_odd;
      entry_total[size_entry] <= size_total;
    end
  end

  // reorder buffer space
  reg [6:0] rob_alloc;
  reg [7:0] rob_used;

  assign rob_entries = rob_used;

  // reserve in tile order, because space frees in that order.
  // the oldest tile is passed over, since its beats never wait
  wire [1:0] reserve_entry = reserve_pointer[1:0];
  wire       reserve_waiting = reserve_open & !reserve_at_dist;
  wire [8:0] rob_after = {1'b0, rob_used} + {1'b0, entry_total[reserve_entry]};
  wire       reserve_fire = reserve_waiting & entry_sized[reserve_entry] & (rob_after <= 9'd128);
  wire       reserve_skip = reserve_open & reserve_at_dist;

  // payload reads of the oldest tile, or of any tile holding its reservation,
  // oldest first among the tiles whose header beat has returned
  reg [3:0]  entry_issued;
  reg        payload_active;
  reg [1:0]  payload_entry;
  reg [34:0] payload_cursor;
  reg [7:0]  payload_remaining;

  wire [3:0] dist_onehot = dist_valid ? (4'd1 << dist_pointer[1:0]) : 4'd0;
  wire [3:0] issue_ready = entry_sized & ~entry_issued & (entry_reserved | dist_onehot);
  reg  [3:0] issue_by_age;

  always @(*) begin
    case (dist_pointer[1:0])
      2'd0: issue_by_age = issue_ready;
      2'd1: issue_by_age = {issue_ready[0], issue_ready[3:1]};
      2'd2: issue_by_age = {issue_ready[1:0], issue_ready[3:2]};
      default: issue_by_age = {issue_ready[2:0], issue_ready[3]};
    endcase
  end

  wire [1:0] issue_age = issue_by_age[0] ? 2'd0 : issue_by_age[1] ? 2'd1 : issue_by_age[2] ? 2'd2 : {2{issue_by_age[3]}};
  wire [1:0] issue_entry = issue_age + dist_pointer[1:0];
  wire       payload_start = !payload_active & (issue_ready != 4'd0);

  wire       ar_free;
  reg        read_room;
  wire [4:0] payload_room = 5'd16 - {1'b0, payload_cursor[3:0]};
  wire [7:0] payload_burst = (payload_remaining < {3'd0, payload_room}) ? payload_remaining : {3'd0, payload_room};
  wire       header_push = header_request & ar_free;
  wire       payload_push = !header_request & payload_active & ar_free & read_room;
  wire       payload_end = payload_push & (payload_remaining == payload_burst);

  wire [34:0] ar_beat_addr = header_request ? entry_addr[header_pointer[1:0]] : payload_cursor;
  wire [1:0]  ar_id = header_request ? header_pointer[1:0] : payload_entry;
  wire [7:0]  ar_len = header_request ? 8'd0 : payload_burst - 8'd1;
  wire [1:0] ar_out_id;

  assign axi_arid = {2'b00, ar_out_id};

  zsr_stream_slice #(
    .WIDTH (50)
  ) u_ar_slice (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (header_push | payload_push),
    .push_data ({ar_id, ar_len, ar_beat_addr, 5'd0}),
    .free      (ar_free),
    .out_valid (axi_arvalid),
    .out_data  ({ar_out_id, axi_arlen, axi_araddr}),
    .out_ready (axi_arready)
  );

  // Payload reads stop while more than READ_AHEAD - 16 beats are outstanding. A
  // header read then waits behind at most READ_AHEAD beats and the other tiles'
  // header beats in an in-order fabric, while the unissued payload of the
  // younger tiles keeps R busy.
  localparam [7:0] READ_AHEAD = 8'd48;

  reg        read_returned;
  reg  [7:0] reads_outstanding;
  wire [7:0] reads_issued = header_push ? 8'd1 : payload_push ? payload_burst : 8'd0;
  wire [7:0] reads_next = reads_outstanding + reads_issued - {7'd0, read_returned};

  always @(posedge clk) begin
    if (!rst_n) begin
      read_returned <= 1'b0;
      reads_outstanding <= 8'd0;
      read_room <= 1'b0;
    end else begin
      read_returned <= axi_rvalid & r_ready;
      reads_outstanding <= reads_next;
      read_room <= reads_next <= READ_AHEAD - 8'd16;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      header_pointer <= 3'd0;
      reserve_pointer <= 3'd0;
      payload_active <= 1'b0;
    end else begin
      if (header_push)
        header_pointer <= header_pointer + 3'd1;
      if (reserve_fire | reserve_skip)
        reserve_pointer <= reserve_pointer + 3'd1;
      if (payload_start)
        payload_active <= 1'b1;
      else if (payload_end)
        payload_active <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (payload_start) begin
      payload_entry <= issue_entry;
      payload_cursor <= entry_addr[issue_entry] + 35'd1;
      payload_remaining <= entry_total[issue_entry];
    end else if (payload_push) begin
      payload_cursor <= {payload_cursor[34:4] + 31'd1, 4'd0};
      payload_remaining <= payload_remaining - payload_burst;
    end
  end

  // interleave for the tile being distributed, run ahead into a pick fifo
  reg [3:0] pick_fifo [0:3];
  reg [1:0] pick_write;
  reg [1:0] pick_read;
  reg [2:0] pick_count;

  wire [1:0] generator_entry = generator_pointer[1:0];
  wire       generator_busy;
  wire [1:0] generator_pick;
  wire       generator_single;
  wire       generator_last;

  wire pick_room = !pick_count[2];
  wire generator_load = !generator_busy & generator_open & entry_sized[generator_entry] & pick_room;
  wire generator_step = generator_busy & pick_room;
  wire pick_pop;

  zsr_interleave u_interleave (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (generator_load),
    .lane_beats  (entry_lane_beats[generator_entry]),
    .lane_odd    (entry_odd[generator_entry]),
    .total_beats (entry_total[generator_entry]),
    .step        (generator_step),
    .busy        (generator_busy),
    .pick        (generator_pick),
    .pick_single (generator_single),
    .pick_last   (generator_last)
  );

  always @(posedge clk) begin
    if (!rst_n) begin
      generator_pointer <= 3'd0;
      pick_write <= 2'd0;
      pick_read <= 2'd0;
      pick_count <= 3'd0;
    end else begin
      if (generator_load)
        generator_pointer <= generator_pointer + 3'd1;
      if (generator_step)
        pick_write <= pick_write + 2'd1;
      if (pick_pop)
        pick_read <= pick_read + 2'd1;
      pick_count <= pick_count + {2'd0, generator_step} - {2'd0, pick_pop};
    end
  end

  always @(posedge clk) begin
    if (generator_step)
      pick_fifo[pick_write] <= {generator_pick, generator_single, generator_last};
  end

  wire [3:0] pick_head = pick_fifo[pick_read];
  wire       pick_valid = pick_count != 3'd0;
  wire [1:0] pick_lane = pick_head[3:2];
  wire       pick_single = pick_head[1];
  wire       pick_last = pick_head[0];

  // oldest tile to the lanes, buffer output ahead of bypass
  wire [7:0] dist_received = entry_received[dist_entry];
  wire       dist_reserved = entry_reserved[dist_entry];

  reg  [7:0] sent;
  reg        rob_out_valid;
  wire [3:0] room_one;
  wire [3:0] room_two;

  // A lane's room is registered in the lane and does not yet count the beat
  // pushed in the cycle before, which is taken off here.
  reg  [3:0] pushed;
  wire [3:0] lane_open = (room_one & ~pushed) | (room_two & pushed);

  wire head_is_dist = dist_valid & (head_entry == dist_entry);
  // Compare the oldest tile's received count, which is the head beat's index
  // whenever the head belongs to that tile, so that r_id stays off this path.
  wire bypass_ready = head_valid & !head_is_header & head_is_dist & !rob_out_valid & (dist_received == sent);
  wire dist_ready = rob_out_valid | bypass_ready;
  wire dist_fire = dist_ready & pick_valid & lane_open[pick_lane];
  wire bypass_fire = dist_fire & !rob_out_valid;
  wire rob_consume = dist_fire & rob_out_valid;
  wire [3:0] lane_push = {4{dist_fire}} & (4'd1 << pick_lane);

  assign pick_pop = dist_fire;

  // beats of a younger tile, or of the oldest one out of turn, wait in the buffer
  wire rob_write = head_valid & !head_is_header & !bypass_fire & (!head_is_dist | entry_reserved[head_entry]);
  wire payload_pop = bypass_fire | rob_write;

  assign head_pop = header_fire | payload_pop;

  // reads stop below the received count, so an entry is never read in the cycle it is written
  wire [7:0] read_index = rob_out_valid ? sent + 8'd1 : sent;
  wire       this_read = dist_valid & (!rob_out_valid | rob_consume) & (read_index < dist_received);

  // The next tile's first beat is read with this tile's last one, so that a lane
  // that holds half the payload gets its words without a gap between tiles. The
  // address turns to the next tile once this tile has nothing left to read, so
  // that the late lane room reaches only the read enable.
  wire [1:0] next_entry = dist_entry + 2'd1;
  wire       next_waiting = next_open & entry_reserved[next_entry] & (entry_received[next_entry] != 8'd0);
  wire       next_turn = pick_last & (rob_out_valid | (dist_received == sent));
  wire       next_read = dist_fire & next_turn & next_waiting;
  wire       rob_read = this_read | next_read;
  wire [6:0] read_address = next_turn ? entry_rob_base[next_entry] : entry_rob_base[dist_entry] + read_index[6:0];
  wire [6:0] write_address = entry_rob_base[head_entry] + head_index[6:0];
  wire [255:0] rob_data;

  zsr_rob_ram u_rob_ram (
    .clk           (clk),
    .write_enable  (rob_write),
    .write_address (write_address),
    .write_data    (head_data),
    .read_enable   (rob_read),
    .read_address  (read_address),
    .read_data     (rob_data)
  );

  // The beat for the lanes is registered beside the buffer, so that the wires
  // to the far lanes start at a flop. It loads whenever a beat could be sent.
  wire [255:0] dist_data = rob_out_valid ? rob_data : head_data;
  wire         stage_clock;
  reg  [255:0] dist_beat;

  zsr_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (rob_out_valid | head_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clock)
  );

  always @(posedge stage_clock) begin
    dist_beat <= dist_data;
  end

  wire [7:0] reserve_size = reserve_fire ? entry_total[reserve_entry] : 8'd0;
  wire       dist_advance = dist_fire & pick_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      sent <= 8'd0;
      rob_out_valid <= 1'b0;
      dist_pointer <= 3'd0;
      rob_alloc <= 7'd0;
      rob_used <= 8'd0;
      pushed <= 4'd0;
    end else begin
      rob_out_valid <= rob_read | (rob_out_valid & !rob_consume);
      if (dist_fire)
        sent <= pick_last ? 8'd0 : sent + 8'd1;
      if (dist_advance)
        dist_pointer <= dist_pointer + 3'd1;
      if (reserve_fire)
        rob_alloc <= rob_alloc + entry_total[reserve_entry][6:0];
      rob_used <= rob_used + reserve_size - {7'd0, dist_fire & dist_reserved};
      pushed <= lane_push;
    end
  end

  // per place flags
  wire done_ready;

  always @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= 3'd0;
      done_pointer <= 3'd0;
      entry_header_in <= 4'd0;
      entry_sized <= 4'd0;
      entry_reserved <= 4'd0;
      entry_issued <= 4'd0;
      entry_error <= 4'd0;
      entry_received[0] <= 8'd0;
      entry_received[1] <= 8'd0;
      entry_received[2] <= 8'd0;
      entry_received[3] <= 8'd0;
    end else begin
      if (cmd_push)
        alloc_pointer <= alloc_pointer + 3'd1;
      if (header_fire)
        entry_header_in[head_entry] <= 1'b1;
      if (size_valid)
        entry_sized[size_entry] <= 1'b1;
      if (reserve_fire)
        entry_reserved[reserve_entry] <= 1'b1;
      if (payload_start)
        entry_issued[issue_entry] <= 1'b1;
      if (head_pop & head_error)
        entry_error[head_entry] <= 1'b1;
      if (payload_pop)
        entry_received[head_entry] <= head_index + 8'd1;
      if (done_fire) begin
        done_pointer <= done_pointer + 3'd1;
        entry_header_in[done_pointer[1:0]] <= 1'b0;
        entry_sized[done_pointer[1:0]] <= 1'b0;
        entry_reserved[done_pointer[1:0]] <= 1'b0;
        entry_issued[done_pointer[1:0]] <= 1'b0;
        entry_error[done_pointer[1:0]] <= 1'b0;
        entry_received[done_pointer[1:0]] <= 8'd0;
      end
    end
  end

  always @(posedge clk) begin
    if (reserve_fire)
      entry_rob_base[reserve_entry] <= rob_alloc;
  end

  // pointer compares for the next cycle
  wire [2:0] alloc_next = alloc_pointer + {2'd0, cmd_push};
  wire [2:0] header_next = header_pointer + {2'd0, header_push};
  wire [2:0] reserve_next = reserve_pointer + {2'd0, reserve_fire | reserve_skip};
  wire [2:0] generator_next = generator_pointer + {2'd0, generator_load};
  wire [2:0] dist_next = dist_pointer + {2'd0, dist_advance};
  wire [2:0] done_next = done_pointer + {2'd0, done_fire};

  always @(posedge clk) begin
    if (!rst_n) begin
      header_request <= 1'b0;
      reserve_open <= 1'b0;
      reserve_at_dist <= 1'b1;
      generator_open <= 1'b0;
      dist_valid <= 1'b0;
      next_open <= 1'b0;
      done_open <= 1'b0;
    end else begin
      header_request <= header_next != alloc_next;
      reserve_open <= reserve_next != alloc_next;
      reserve_at_dist <= reserve_next == dist_next;
      generator_open <= generator_next != alloc_next;
      dist_valid <= dist_next != alloc_next;
      next_open <= dist_next + 3'd1 != alloc_next;
      done_open <= done_next != alloc_next;
    end
  end

  // lane links
  wire [11:0] lane_tile;

  generate
    for (q = 0; q < 4; q = q + 1) begin : g_distrib
      zsr_distrib_lane u_lane (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .push         (lane_push[q]),
        .push_single  (pick_single),
        .push_words   (dist_beat),
        .room_one     (room_one[q]),
        .room_two     (room_two[q]),
        .header_write (header_write),
        .header_words (head_data[64*q +: 64]),
        .size_valid   (size_valid),
        .size_entry   (size_entry),
        .size_words   (size_words[7*q +: 7]),
        .tile_pointer (lane_tile[3*q +: 3]),
        .rl_valid     (rl_valid[q]),
        .rl_data      (rl_data[128*q +: 128]),
        .rl_hdr_valid (rl_hdr_valid[q]),
        .rl_hdr       (rl_hdr[16*q +: 16]),
        .rl_credit    (rl_credit[q])
      );
    end
  endgenerate

  // a reload ends once every lane has sent all of its words
  wire [1:0] done_entry = done_pointer[1:0];

  assign done_ready = done_open
                    & (lane_tile[2:0] != done_pointer) & (lane_tile[5:3] != done_pointer)
                    & (lane_tile[8:6] != done_pointer) & (lane_tile[11:9] != done_pointer);
  assign done_fire = done_ready & !done_block;
  assign done_error = entry_error[done_entry];
  assign done_beats = entry_total[done_entry] + 8'd1;

endmodule
