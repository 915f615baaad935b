module zsr_distrib_lane (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         push,
  input  wire         push_single,
  input  wire [255:0] push_words,
  output wire         room_one,
  output wire         room_two,
  input  wire [3:0]   header_write,
  input  wire [63:0]  header_words,
  input  wire         size_valid,
  input  wire [1:0]   size_entry,
  input  wire [6:0]   size_words,
  output wire [2:0]   tile_pointer,
  output wire         rl_valid,
  output wire [127:0] rl_data,
  output wire         rl_hdr_valid,
  output wire [15:0]  rl_hdr,
  input  wire         rl_credit
);

  // Word fifo of two beat places, one beat in and one word out a cycle. A beat
  // reaches its place one cycle after its push, from the stage register at
  // the reorder buffer, and each word place is clock gated from a registered
  // enable, so no logic lies between the far stage and the place. A single
  // word takes a whole place, and the read skips the empty half.
  reg         claim_place;
  reg  [1:0]  place_write;
  reg  [1:0]  place_single;
  reg         arrive;
  reg  [1:0]  read_pointer;
  reg  [1:0]  places_held;
  reg         send_word;

  wire [127:0] fifo [0:3];

  always @(posedge clk) begin
    if (!rst_n) begin
      claim_place <= 1'b0;
      place_write <= 2'd0;
      arrive <= 1'b0;
    end else begin
      claim_place <= claim_place ^ push;
      place_write <= {push & claim_place, push & !claim_place};
      arrive <= push;
    end
  end

  always @(posedge clk) begin
    if (push)
      place_single[claim_place] <= push_single;
  end

  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : g_word
      wire        word_clock;
      reg [127:0] word;

      zsr_clock_gate u_gate (
        .clk       (clk),
        .enable    (place_write[i / 2]),
        .scan_en   (scan_en),
        .gated_clk (word_clock)
      );

      always @(posedge word_clock) begin
        word <= push_words[128 * (i % 2) +: 128];
      end

      assign fifo[i] = word;
    end
  endgenerate

  // credits
  reg       credit_in;
  reg [3:0] credits;

  wire [3:0] credits_next = credits + {3'd0, credit_in} - {3'd0, send_word};

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= 4'd8;
    end else begin
      credit_in <= rl_credit;
      credits <= credits_next;
    end
  end

  // block headers and word counts of each reload place
  wire [63:0] header_store [0:3];
  reg  [6:0]  words_store [0:3];
  reg [3:0]  header_ready;

  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_entry
      wire       entry_clock;
      reg [63:0] headers;

      zsr_clock_gate u_gate (
        .clk       (clk),
        .enable    (header_write[e]),
        .scan_en   (scan_en),
        .gated_clk (entry_clock)
      );

      always @(posedge entry_clock) begin
        headers <= header_words;
      end

      assign header_store[e] = headers;

      always @(posedge clk) begin
        if (size_valid & (size_entry == e))
          words_store[e] <= size_words;
      end
    end
  endgenerate

  // block headers run up to one tile ahead of the words
  reg [2:0] header_tile;
  reg [1:0] header_index;
  reg [2:0] word_tile;
  reg       word_active;
  reg [6:0] words_left;

  wire [1:0]  header_entry = header_tile[1:0];
  wire [2:0]  headers_ahead = header_tile - word_tile;
  wire [63:0] lane_headers = header_store[header_entry];

  // the headers of a tile wait until every word of the tile two before is sent
  wire send_header = header_ready[header_entry] & !headers_ahead[1] & !headers_ahead[2];
  wire last_header = send_header & (header_index == 2'd3);

  // A place is ready from its size event until its fourth header is sent.
  // The next use of the place is sized only after this lane's words of the
  // tile are sent, so the set never meets the clear.
  always @(posedge clk) begin
    if (!rst_n)
      header_ready <= 4'd0;
    else
      header_ready <= (header_ready & ~({3'd0, last_header} << header_entry))
                    | ({3'd0, size_valid} << size_entry);
  end

  wire [1:0] word_entry = word_tile[1:0];
  wire [1:0] next_entry = word_entry + 2'd1;
  wire       word_start = !word_active & ((headers_ahead != 3'd0) | last_header);
  wire       tile_end = send_word & (words_left == 7'd1);
  wire       next_announced = (headers_ahead == 3'd2) | ((headers_ahead == 3'd1) & last_header);
  wire       word_active_next = word_start | (word_active & !(tile_end & !next_announced));

  assign tile_pointer = word_tile;

  always @(posedge clk) begin
    if (!rst_n) begin
      header_tile <= 3'd0;
      header_index <= 2'd0;
    end else if (send_header) begin
      header_index <= header_index + 2'd1;
      if (header_index == 2'd3)
        header_tile <= header_tile + 3'd1;
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      word_tile <= 3'd0;
      word_active <= 1'b0;
      words_left <= 7'd0;
    end else if (word_start) begin
      word_active <= 1'b1;
      words_left <= words_store[word_entry];
    end else if (tile_end) begin
      word_tile <= word_tile + 3'd1;
      word_active <= next_announced;
      words_left <= words_store[next_entry];
    end else if (send_word) begin
      words_left <= words_left - 7'd1;
    end
  end

  // The send is registered from the next state, and the room that the
  // distributor sees counts a place whose last word is sent in that cycle
  // as free, because a beat pushed then is written only at the end of the
  // next cycle.
  wire       word_last = read_pointer[0] | place_single[read_pointer[1]];
  wire [1:0] read_next = !send_word ? read_pointer : word_last ? {!read_pointer[1], 1'b0} : read_pointer + 2'd1;
  wire       free_place = send_word & word_last;
  wire [1:0] places_next = places_held + {1'b0, arrive} - {1'b0, free_place};
  wire       send_next = word_active_next & (places_next != 2'd0) & (credits_next != 4'd0);
  wire       last_next = read_next[0] | place_single[read_next[1]];
  wire [1:0] room_next = 2'd2 - places_next + {1'b0, send_next & last_next};

  reg [1:0] room;

  assign room_one = room != 2'd0;
  assign room_two = room[1];

  always @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      places_held <= 2'd0;
      send_word <= 1'b0;
      room <= 2'd2;
    end else begin
      read_pointer <= read_next;
      places_held <= places_next;
      send_word <= send_next;
      room <= room_next;
    end
  end

  // link output registers
  reg         word_valid_out;
  reg [127:0] word_out;
  reg         header_valid_out;
  reg [15:0]  header_out;

  assign rl_valid = word_valid_out;
  assign rl_data = word_out;
  assign rl_hdr_valid = header_valid_out;
  assign rl_hdr = header_out;

  always @(posedge clk) begin
    if (!rst_n) begin
      word_valid_out <= 1'b0;
      header_valid_out <= 1'b0;
    end else begin
      word_valid_out <= send_word;
      header_valid_out <= send_header;
    end
  end

  wire out_clock;

  zsr_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (send_word),
    .scan_en   (scan_en),
    .gated_clk (out_clock)
  );

  always @(posedge out_clock) begin
    word_out <= fifo[read_pointer];
  end

  always @(posedge clk) begin
    if (send_header)
      header_out <= lane_headers[16*header_index +: 16];
  end

endmodule
