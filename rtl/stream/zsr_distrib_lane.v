module zsr_distrib_lane (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         push,
  input  wire         push_single,
  input  wire [255:0] push_words,
  output wire         space,
  input  wire [3:0]   entry_sized,
  input  wire [3:0]   entry_wrap,
  input  wire [255:0] entry_headers,
  input  wire [27:0]  entry_words,
  output wire [2:0]   tile_pointer,
  output wire         rl_valid,
  output wire [127:0] rl_data,
  output wire         rl_hdr_valid,
  output wire [15:0]  rl_hdr,
  input  wire         rl_credit
);

  // word fifo, up to two words in and one out a cycle
  reg [127:0] fifo [0:3];
  reg [1:0]   write_pointer;
  reg [1:0]   read_pointer;
  reg [2:0]   count;

  wire send_word;
  wire [1:0] push_count = push ? (push_single ? 2'd1 : 2'd2) : 2'd0;

  assign space = !count[2] & (count[1:0] != 2'b11);

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      write_pointer <= write_pointer + push_count;
      if (send_word)
        read_pointer <= read_pointer + 2'd1;
      count <= count + {1'b0, push_count} - {2'd0, send_word};
    end
  end

  always @(posedge clk) begin
    if (push)
      fifo[write_pointer] <= push_words[127:0];
    if (push & !push_single)
      fifo[write_pointer + 2'd1] <= push_words[255:128];
  end

  // credits
  reg       credit_in;
  reg [3:0] credits;

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits <= 4'd8;
    end else begin
      credit_in <= rl_credit;
      credits <= credits + {3'd0, credit_in} - {3'd0, send_word};
    end
  end

  // four block headers, then the tile's words
  reg [2:0] tile;
  reg       word_phase;
  reg [1:0] header_index;
  reg [6:0] words_left;

  wire [1:0]  entry = tile[1:0];
  wire        entry_ready = entry_sized[entry] & (entry_wrap[entry] == tile[2]);
  wire [63:0] lane_headers = entry_headers[64*entry +: 64];
  wire        send_header = !word_phase & entry_ready;

  assign send_word = word_phase & (count != 3'd0) & (credits != 4'd0);
  assign tile_pointer = tile;

  always @(posedge clk) begin
    if (!rst_n) begin
      tile <= 3'd0;
      word_phase <= 1'b0;
      header_index <= 2'd0;
      words_left <= 7'd0;
    end else if (send_header) begin
      header_index <= header_index + 2'd1;
      if (header_index == 2'd3) begin
        word_phase <= 1'b1;
        words_left <= entry_words[7*entry +: 7];
      end
    end else if (send_word) begin
      words_left <= words_left - 7'd1;
      if (words_left == 7'd1) begin
        word_phase <= 1'b0;
        tile <= tile + 3'd1;
      end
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

  always @(posedge clk) begin
    if (send_word)
      word_out <= fifo[read_pointer];
    if (send_header)
      header_out <= lane_headers[16*header_index +: 16];
  end

endmodule
