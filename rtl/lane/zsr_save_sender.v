module zsr_save_sender (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         quad_start,
  input  wire         desc_valid,
  input  wire [1:0]   desc_place,
  input  wire [1:0]   desc_block,
  input  wire [15:0]  desc_header,
  input  wire         block_valid,
  input  wire         packed_valid,
  input  wire [1:0]   packed_place,
  input  wire [1:0]   write_now,
  input  wire         write_region,
  output wire         hold,
  output wire [3:0]   place_free,
  output wire [3:0]   place_ready,
  output wire         read_valid,
  output wire [1:0]   read_place,
  output wire [5:0]   read_addr,
  input  wire [127:0] read_data0,
  input  wire [127:0] read_data1,
  output wire         sv_valid,
  output wire [127:0] sv_data,
  output wire         sv_hdr_valid,
  output wire [15:0]  sv_hdr,
  input  wire         sv_credit
);

  // block words from the header alone
  wire       desc_raw   = (desc_header[4:0] > 5'd16);
  wire [4:0] desc_width = desc_raw ? 5'd24 : desc_header[4:0];
  wire [8:0] desc_bytes = {1'b0, desc_width, 3'b000} + {2'b00, desc_header[5], 6'd0} + (desc_raw ? 9'd0 : 9'd9);
  wire [4:0] desc_words = desc_bytes[8:4] + {4'd0, desc_bytes[3:0] != 4'd0};

  // quadrant descriptors, one per staging place
  reg [15:0] header [0:15];
  reg [4:0]  words [0:15];
  reg [5:0]  start [0:15];
  reg [5:0]  running_start;
  reg [3:0]  busy;
  reg [3:0]  described;
  reg [3:0]  started;
  reg [3:0]  announced;
  reg [3:0]  filled;

  wire [3:0] desc_entry = {desc_place, desc_block};

  always @(posedge clk) begin
    if (desc_valid) begin
      header[desc_entry] <= desc_header;
      words[desc_entry]  <= desc_words;
      start[desc_entry]  <= (desc_block == 2'd0) ? 6'd0 : running_start;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      running_start <= 6'd0;
    end else if (desc_valid) begin
      running_start <= ((desc_block == 2'd0) ? 6'd0 : running_start) + {1'b0, desc_words};
    end
  end

  // Blocks written so far into the place being packed in each half. The
  // last block of a quadrant sets its place filled instead. A held write
  // reaches its half a cycle later.
  reg [1:0] blocks_written0;
  reg [1:0] blocks_written1;

  wire block_done  = block_valid && !hold;
  wire packed_done = packed_valid && !hold;

  always @(posedge clk) begin
    if (!rst_n) begin
      blocks_written0 <= 2'd0;
      blocks_written1 <= 2'd0;
    end else begin
      if (packed_done && !packed_place[0]) begin
        blocks_written0 <= 2'd0;
      end else if (block_done && !packed_place[0]) begin
        blocks_written0 <= blocks_written0 + 2'd1;
      end
      if (packed_done && packed_place[0]) begin
        blocks_written1 <= 2'd0;
      end else if (block_done && packed_place[0]) begin
        blocks_written1 <= blocks_written1 + 2'd1;
      end
    end
  end

  // quadrant word total, known with its last block
  reg [6:0] total [0:3];

  always @(posedge clk) begin
    if (desc_valid && desc_block == 2'd3) begin
      total[desc_place] <= {1'b0, running_start} + {2'b00, desc_words};
    end
  end

  // headers go out once the last block of the quadrant is described
  reg [1:0]  header_ptr;
  reg [1:0]  header_place;
  reg [2:0]  header_left;
  reg [1:0]  header_index;
  reg [1:0]  headers_ahead;
  reg        hdr_valid_reg;
  reg [15:0] hdr_reg;

  wire header_start = (header_left == 3'd0) && described[header_ptr] && !started[header_ptr] &&
                      (headers_ahead != 2'd2);

  always @(posedge clk) begin
    if (!rst_n) begin
      header_ptr    <= 2'd0;
      header_place  <= 2'd0;
      header_left   <= 3'd0;
      header_index  <= 2'd0;
      hdr_valid_reg <= 1'b0;
      hdr_reg       <= 16'd0;
    end else begin
      hdr_valid_reg <= (header_left != 3'd0);
      if (header_left != 3'd0) begin
        hdr_reg      <= header[{header_place, header_index}];
        header_index <= header_index + 2'd1;
        header_left  <= header_left - 3'd1;
      end
      if (header_start) begin
        header_place <= header_ptr;
        header_ptr   <= header_ptr + 2'd1;
        header_left  <= 3'd4;
        header_index <= 2'd0;
      end
    end
  end

  // Send order by word count, then by block index. The ranks are taken in
  // the first header cycle and the order in the second.
  reg [1:0] rank_next [0:3];
  integer   block;
  integer   other;
  always @(*) begin
    for (block = 0; block < 4; block = block + 1) begin
      rank_next[block] = 2'd0;
      for (other = 0; other < 4; other = other + 1) begin
        if (other != block) begin
          if ((words[{header_place, other[1:0]}] < words[{header_place, block[1:0]}]) ||
              ((words[{header_place, other[1:0]}] == words[{header_place, block[1:0]}]) && (other < block))) begin
            rank_next[block] = rank_next[block] + 2'd1;
          end
        end
      end
    end
  end

  reg [1:0] rank [0:3];
  integer   slot;

  always @(posedge clk) begin
    if (header_left == 3'd4) begin
      for (slot = 0; slot < 4; slot = slot + 1) begin
        rank[slot] <= rank_next[slot];
      end
    end
  end

  reg [5:0] sorted_start [0:3];
  reg [4:0] sorted_words [0:3];
  reg [1:0] sorted_block [0:3];
  always @(*) begin
    for (slot = 0; slot < 4; slot = slot + 1) begin
      sorted_start[slot] = 6'd0;
      sorted_words[slot] = 5'd0;
      sorted_block[slot] = 2'd0;
      for (block = 0; block < 4; block = block + 1) begin
        if (rank[block] == slot[1:0]) begin
          sorted_start[slot] = sorted_start[slot] | start[{header_place, block[1:0]}];
          sorted_words[slot] = sorted_words[slot] | words[{header_place, block[1:0]}];
          sorted_block[slot] = sorted_block[slot] | block[1:0];
        end
      end
    end
  end

  reg [5:0] order_start [0:15];
  reg [4:0] order_words [0:15];
  reg [1:0] order_block [0:15];

  always @(posedge clk) begin
    if (header_left == 3'd3) begin
      for (slot = 0; slot < 4; slot = slot + 1) begin
        order_start[{header_place, slot[1:0]}] <= sorted_start[slot];
        order_words[{header_place, slot[1:0]}] <= sorted_words[slot];
        order_block[{header_place, slot[1:0]}] <= sorted_block[slot];
      end
    end
  end

  // credits, a returned credit is usable in the cycle it is registered
  reg       credit_in;
  reg [3:0] credits;

  reg        word_active;
  reg [1:0]  word_ptr;
  reg [1:0]  position;
  reg [5:0]  word_addr;
  reg [4:0]  words_left;
  reg [6:0]  quad_left;

  // A block is read once it is written. A write to the place being read has
  // the port, and a read of the other place in the half takes it from a
  // write, which then waits in its register while the pack pipeline holds.
  wire       word_half      = word_ptr[0];
  wire [1:0] blocks_written = word_half ? blocks_written1 : blocks_written0;
  wire       readable       = filled[word_ptr] || (blocks_written > order_block[{word_ptr, position}]);
  wire       credit_ok      = (credits != 4'd0) || credit_in;
  wire       other_place    = write_region != word_ptr[1];

  assign hold = word_active && credit_ok && write_now[word_half] && other_place;

  wire [1:0] next_ptr  = word_ptr + 2'd1;
  wire       word_load = !word_active && announced[word_ptr];
  wire       issue     = hold || (word_active && credit_ok && readable && !write_now[word_half]);
  wire       last_word = issue && (quad_left == 7'd1);
  wire       next_load = last_word && announced[next_ptr];

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits   <= 4'd10;
    end else begin
      credit_in <= sv_credit;
      credits   <= credits - {3'd0, issue} + {3'd0, credit_in};
    end
  end

  // The next quadrant follows the last word without a gap when its headers
  // are out, because a raw quadrant leaves the staging port no idle cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      word_ptr    <= 2'd0;
      word_active <= 1'b0;
      position    <= 2'd0;
      word_addr   <= 6'd0;
      words_left  <= 5'd0;
      quad_left   <= 7'd0;
    end else if (word_load) begin
      word_active <= 1'b1;
      position    <= 2'd0;
      word_addr   <= order_start[{word_ptr, 2'd0}];
      words_left  <= order_words[{word_ptr, 2'd0}];
      quad_left   <= total[word_ptr];
    end else if (issue) begin
      quad_left <= quad_left - 7'd1;
      if (last_word) begin
        word_ptr    <= next_ptr;
        word_active <= next_load;
        position    <= 2'd0;
        word_addr   <= order_start[{next_ptr, 2'd0}];
        words_left  <= order_words[{next_ptr, 2'd0}];
        quad_left   <= total[next_ptr];
      end else if (words_left == 5'd1) begin
        position   <= position + 2'd1;
        word_addr  <= order_start[{word_ptr, position + 2'd1}];
        words_left <= order_words[{word_ptr, position + 2'd1}];
      end else begin
        word_addr  <= word_addr + 6'd1;
        words_left <= words_left - 5'd1;
      end
    end
  end

  // The packer may start a place while the other place in its half still has
  // up to seven words to read, which the sender can read in the seven cycles
  // before the first write of the new place reaches the half. A word still
  // left when the writes arrive holds the pack pipeline for the cycle of its
  // read, so a sender that waits for credits costs the packer only those
  // cycles.
  reg [3:0] place_ok;
  integer   place;
  always @(posedge clk) begin
    if (!rst_n) begin
      place_ok <= 4'd0;
    end else begin
      for (place = 0; place < 4; place = place + 1) begin
        place_ok[place] <= !busy[place ^ 2] ||
                           (filled[place ^ 2] && (word_ptr == (place[1:0] ^ 2'd2)) && word_active &&
                            (quad_left <= 7'd7));
      end
    end
  end

  // place state
  always @(posedge clk) begin
    if (!rst_n) begin
      busy          <= 4'd0;
      described     <= 4'd0;
      started       <= 4'd0;
      announced     <= 4'd0;
      filled        <= 4'd0;
      headers_ahead <= 2'd0;
    end else begin
      if (quad_start) begin
        busy[desc_place] <= 1'b1;
      end
      if (desc_valid && desc_block == 2'd3) begin
        described[desc_place] <= 1'b1;
      end
      if (packed_done) begin
        filled[packed_place] <= 1'b1;
      end
      if (header_start) begin
        started[header_ptr] <= 1'b1;
      end
      // words read from here on reach sv_data after the last header
      if (header_left == 3'd2) begin
        announced[header_place] <= 1'b1;
      end
      if (last_word) begin
        busy[word_ptr]      <= 1'b0;
        described[word_ptr] <= 1'b0;
        started[word_ptr]   <= 1'b0;
        announced[word_ptr] <= 1'b0;
        filled[word_ptr]    <= 1'b0;
      end
      headers_ahead <= headers_ahead + {1'b0, header_start} - {1'b0, last_word};
    end
  end

  // staging read data one cycle after the request
  reg         read_valid1;
  reg         read_half1;
  reg         data_valid_reg;
  reg [127:0] data_reg;

  always @(posedge clk) begin
    if (!rst_n) begin
      read_valid1    <= 1'b0;
      read_half1     <= 1'b0;
      data_valid_reg <= 1'b0;
    end else begin
      read_valid1    <= issue;
      read_half1     <= word_half;
      data_valid_reg <= read_valid1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      data_reg <= 128'd0;
    end else if (read_valid1) begin
      data_reg <= read_half1 ? read_data1 : read_data0;
    end
  end

  assign place_free   = ~busy;
  assign place_ready  = place_ok;
  assign read_valid   = issue;
  assign read_place   = word_ptr;
  assign read_addr    = word_addr;
  assign sv_valid     = data_valid_reg;
  assign sv_data      = data_reg;
  assign sv_hdr_valid = hdr_valid_reg;
  assign sv_hdr       = hdr_reg;

endmodule
