`timescale 1ns/1ps

module zsr_tb_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [3:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  int           aw_ready_percent,
  input  int           w_ready_percent,
  input  int           ar_ready_percent,
  input  int           b_delay_min,
  input  int           b_delay_max,
  input  int           r_delay_min,
  input  int           r_delay_max,
  input  int           r_valid_percent,
  // 0 picks a random ID for every beat, 1 follows id_rank (lowest first)
  input  int           r_order,
  input  logic [31:0]  id_rank,
  // IDs in hold_mask return no burst longer than one beat until hold_beats beats of other IDs have gone, or
  // hold_cycles have passed
  input  logic [15:0]  hold_mask,
  input  int           hold_beats,
  input  int           hold_cycles,
  // With a bound, no read completes later than an in-order memory of the same latencies would
  // complete it. header_last makes one-beat reads due at the bound and returns them after every
  // other due beat. A nonzero order_seed draws from the memory's own generator, so an order does
  // not depend on the simulator's seed.
  input  int           read_bound,
  input  logic         header_last,
  input  int           order_seed,
  input  logic         write_error_enable,
  input  logic [34:0]  write_error_tile,
  input  logic         read_error_enable,
  input  logic [34:0]  read_error_tile
);

  typedef struct {
    logic [34:0] beat;
    int          length;
  } burst_t;

  typedef struct {
    logic [34:0]  beat;
    int           length;
    int           next;
    longint       due;
    longint       finish;
  } read_burst_t;

  typedef struct {
    logic [34:0]  beat;
    int           length;
    logic [255:0] data [16];
    logic         error;
    longint       due;
  } response_t;

  logic [255:0] mem [logic [34:0]];
  int           write_pending [logic [34:0]];
  int           read_pending [logic [34:0]];

  burst_t       aw_queue [$];
  logic [255:0] w_queue [$];
  logic         w_last_queue [$];
  response_t    b_queue [$];
  read_burst_t  r_queue [16][$];
  response_t    assembling;
  int           assembled;
  logic [34:0]  r_beat;

  longint cycle;
  longint queue_next;
  int     seed_previous;
  logic [31:0] order_state;
  int     late_reads;
  int     worst_lateness;
  logic [15:0] hold_previous;
  longint hold_start;
  int     hold_other_beats;
  logic   hold_active;
  int     failures;
  string  first_failure;

  logic         aw_held;
  logic [43:0]  aw_held_payload;
  logic         w_held;
  logic [256:0] w_held_payload;
  logic         ar_held;
  logic [51:0]  ar_held_payload;

  function automatic void fail(string text);
    failures++;
    if (failures == 1)
      first_failure = text;
    if (failures <= 20)
      $display("[%0t] ERROR axi memory: %s", $time, text);
  endfunction

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // xorshift32
  function automatic int unsigned draw();
    if (order_seed == 0)
      return $urandom;
    order_state ^= order_state << 13;
    order_state ^= order_state >> 17;
    order_state ^= order_state << 5;
    return order_state;
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + (draw() % (high - low + 1));
  endfunction

  function automatic bit in_tile(logic [34:0] beat, logic [34:0] tile);
    return beat >= tile && beat < tile + 129;
  endfunction

  function automatic void check_burst(string channel, logic [39:0] addr, logic [7:0] len);
    int bytes;
    bytes = (int'(len) + 1) * 32;
    if (addr[4:0] != 0)
      fail($sformatf("%s address %h not aligned to 32 bytes", channel, addr));
    if (int'(addr[11:0]) + bytes > 4096)
      fail($sformatf("%s burst at %h, %0d beats, crosses a 4 KB boundary", channel, addr, len + 1));
    if (int'(addr[8:0]) + bytes > 512)
      fail($sformatf("%s burst at %h, %0d beats, crosses a 512-byte boundary", channel, addr, len + 1));
  endfunction

  function automatic logic [255:0] read_beat(logic [34:0] beat);
    if (mem.exists(beat))
      return mem[beat];
    fail($sformatf("read of unwritten beat at %h", {beat, 5'b0}));
    return {8{32'hdead_beef}};
  endfunction

  initial begin
    failures = 0;
    cycle = 0;
    queue_next = 0;
    seed_previous = 0;
    order_state = 32'h1;
    late_reads = 0;
    worst_lateness = 0;
    hold_previous = '0;
    hold_active = 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (order_seed != seed_previous) begin
      order_state = 32'(order_seed) * 32'h9e37_79b9 ^ 32'h2545_f491;
      if (order_state == 0)
        order_state = 32'h1;
      late_reads = 0;
      worst_lateness = 0;
    end
    seed_previous <= order_seed;

    if (!rst_n) begin
      aw_queue.delete();
      w_queue.delete();
      w_last_queue.delete();
      b_queue.delete();
      for (int i = 0; i < 16; i++)
        r_queue[i].delete();
      write_pending.delete();
      read_pending.delete();
      queue_next = 0;
      assembled = 0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      logic b_valid_next;
      logic r_valid_next;

      // master must hold a transfer until it is taken
      if (aw_held && (!awvalid || {awid, awaddr} != aw_held_payload))
        fail("AW withdrawn or changed before AWREADY");
      if (w_held && (!wvalid || {wlast, wdata} != w_held_payload))
        fail("W withdrawn or changed before WREADY");
      if (ar_held && (!arvalid || {arid, araddr, arlen} != ar_held_payload))
        fail("AR withdrawn or changed before ARREADY");
      aw_held <= awvalid && !awready;
      aw_held_payload <= {awid, awaddr};
      w_held <= wvalid && !wready;
      w_held_payload <= {wlast, wdata};
      ar_held <= arvalid && !arready;
      ar_held_payload <= {arid, araddr, arlen};

      // write address
      if (awvalid && awready) begin
        check_burst("AW", awaddr, awlen);
        if (awid != 0)
          fail($sformatf("AWID %0d, writes must use ID 0", awid));
        aw_queue.push_back('{awaddr[39:5], int'(awlen) + 1});
        for (int i = 0; i <= int'(awlen); i++) begin
          logic [34:0] beat;
          beat = awaddr[39:5] + i;
          if (write_pending.exists(beat))
            fail($sformatf("write to %h while an earlier write there has no response", {beat, 5'b0}));
          if (read_pending.exists(beat))
            fail($sformatf("write to %h while a read of it is outstanding", {beat, 5'b0}));
          write_pending[beat] = 1;
        end
      end

      // write data, matched to bursts in order
      if (wvalid && wready) begin
        w_queue.push_back(wdata);
        w_last_queue.push_back(wlast);
      end
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        if (assembled == 0) begin
          assembling.beat = aw_queue[0].beat;
          assembling.length = aw_queue[0].length;
          assembling.error = 1'b0;
        end
        if (w_last_queue[0] != (assembled == assembling.length - 1))
          fail($sformatf("WLAST %0d on beat %0d of a %0d-beat burst at %h", w_last_queue[0],
                         assembled, assembling.length, {assembling.beat, 5'b0}));
        assembling.data[assembled] = w_queue[0];
        if (write_error_enable && in_tile(assembling.beat + assembled, write_error_tile))
          assembling.error = 1'b1;
        w_queue.pop_front();
        w_last_queue.pop_front();
        assembled++;
        if (assembled == assembling.length) begin
          assembling.due = cycle + pick(b_delay_min, b_delay_max);
          b_queue.push_back(assembling);
          aw_queue.pop_front();
          assembled = 0;
        end
      end

      // Written data becomes visible only when B is raised, to expose a read that passes a write.
      b_valid_next = bvalid;
      if (bvalid && bready)
        b_valid_next = 1'b0;
      if (!b_valid_next && b_queue.size() > 0 && b_queue[0].due <= cycle + 1) begin
        for (int i = 0; i < b_queue[0].length; i++) begin
          mem[b_queue[0].beat + i] = b_queue[0].data[i];
          write_pending.delete(b_queue[0].beat + i);
        end
        bid <= 4'd0;
        bresp <= b_queue[0].error ? 2'b10 : 2'b00;
        b_queue.pop_front();
        b_valid_next = 1'b1;
      end
      bvalid <= b_valid_next;

      // read address
      if (arvalid && arready) begin
        longint due;
        longint finish;
        check_burst("AR", araddr, arlen);
        due = cycle + ((header_last && arlen == 0) ? read_bound : pick(r_delay_min, r_delay_max));

        // one ID returns in order, so a read is due no earlier than the one ahead of it
        if (r_queue[arid].size() > 0 && due < r_queue[arid][$].due)
          due = r_queue[arid][$].due;

        // where an in-order memory would end this read
        finish = (due > queue_next ? due : queue_next) + int'(arlen);
        queue_next = finish + 1;
        r_queue[arid].push_back('{araddr[39:5], int'(arlen) + 1, 0, due, finish});
        for (int i = 0; i <= int'(arlen); i++) begin
          logic [34:0] beat;
          beat = araddr[39:5] + i;
          if (write_pending.exists(beat))
            fail($sformatf("read of %h while a write there has no response", {beat, 5'b0}));
          if (read_pending.exists(beat))
            read_pending[beat]++;
          else
            read_pending[beat] = 1;
        end
      end

      // read data, each ID in order, IDs interleaved
      if (hold_mask != hold_previous) begin
        hold_start = cycle;
        hold_other_beats = 0;
        hold_active = hold_mask != 0;
      end
      hold_previous <= hold_mask;
      if (hold_active && (hold_other_beats >= hold_beats || cycle - hold_start >= hold_cycles)) begin
        hold_active = 1'b0;
        $display("[%0t] axi memory: hold of IDs %b ends after %0d other beats and %0d cycles", $time, hold_mask,
                 hold_other_beats, cycle - hold_start);
      end

      r_valid_next = rvalid;
      if (rvalid && rready) begin
        r_valid_next = 1'b0;
        if (hold_active && !hold_mask[rid])
          hold_other_beats++;
        if (read_pending.exists(r_beat)) begin
          read_pending[r_beat]--;
          if (read_pending[r_beat] == 0)
            read_pending.delete(r_beat);
        end
      end
      if (!r_valid_next && chance(r_valid_percent)) begin
        int chosen;
        int candidates;
        logic chosen_header;
        int forced;
        longint earliest;
        chosen = -1;
        chosen_header = 1'b0;
        candidates = 0;
        forced = -1;
        earliest = 0;
        for (int i = 0; i < 16; i++) begin
          if (r_queue[i].size() > 0 && r_queue[i][0].due <= cycle + 1
              && !(hold_active && hold_mask[i] && r_queue[i][0].length > 1)) begin
            longint finish;
            int remaining;
            logic header;
            finish = r_queue[i][0].finish;
            remaining = r_queue[i][0].length - r_queue[i][0].next;
            header = header_last && r_queue[i][0].length == 1;
            if (read_bound > 0 && cycle + remaining >= finish && (forced < 0 || finish < earliest)) begin
              forced = i;
              earliest = finish;
            end

            // a header only when no other beat is ready
            if (chosen >= 0 && header && !chosen_header)
              continue;
            if (chosen >= 0 && !header && chosen_header) begin
              chosen = -1;
              candidates = 0;
            end

            candidates++;
            if (chosen < 0) begin
              chosen = i;
              chosen_header = header;
            end
            else if (r_order == 1 && id_rank[2*i +: 2] < id_rank[2*chosen +: 2])
              chosen = i;
            else if (r_order == 0 && (draw() % candidates) == 0)
              chosen = i;
          end
        end

        // a read with no spare cycle left goes first
        if (forced >= 0) begin
          int late;
          chosen = forced;
          late = int'(cycle + (r_queue[forced][0].length - r_queue[forced][0].next) - earliest);
          if (late > 0 && r_queue[forced][0].next == r_queue[forced][0].length - 1) begin
            late_reads++;
            if (late > worst_lateness)
              worst_lateness = late;
          end
        end
        if (chosen >= 0) begin
          logic [34:0] beat;
          beat = r_queue[chosen][0].beat + r_queue[chosen][0].next;
          rdata <= read_beat(beat);
          rid <= chosen[3:0];
          rresp <= (read_error_enable && in_tile(beat, read_error_tile)) ? 2'b10 : 2'b00;
          rlast <= r_queue[chosen][0].next == r_queue[chosen][0].length - 1;
          r_beat <= beat;
          r_queue[chosen][0].next++;
          if (r_queue[chosen][0].next == r_queue[chosen][0].length)
            r_queue[chosen].pop_front();
          r_valid_next = 1'b1;
        end
      end
      rvalid <= r_valid_next;

      awready <= chance(aw_ready_percent);
      wready <= chance(w_ready_percent);
      arready <= chance(ar_ready_percent);
    end
  end

endmodule
