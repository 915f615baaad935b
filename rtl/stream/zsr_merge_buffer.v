module zsr_merge_buffer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         sv_valid,
  input  wire [127:0] sv_data,
  input  wire         sv_hdr_valid,
  input  wire [15:0]  sv_hdr,
  output wire         sv_credit,
  output wire         group_valid,
  output wire [63:0]  group_headers,
  input  wire         group_pop,
  output wire [3:0]   word_count,
  output wire [255:0] word_pair,
  input  wire [1:0]   word_pop
);

  // link input registers
  reg         word_valid_in;
  reg [127:0] word_in;
  reg         header_valid_in;
  reg [15:0]  header_in;

  always @(posedge clk) begin
    if (!rst_n) begin
      word_valid_in <= 1'b0;
      header_valid_in <= 1'b0;
    end else begin
      word_valid_in <= sv_valid;
      header_valid_in <= sv_hdr_valid;
    end
  end

  always @(posedge clk) begin
    word_in <= sv_data;
    header_in <= sv_hdr;
  end

  // header places, two groups of four
  reg [63:0] group [0:1];
  reg        group_write;
  reg [1:0]  header_index;
  reg        group_read;
  reg [1:0]  groups_complete;

  assign group_valid = groups_complete != 2'd0;
  assign group_headers = group[group_read];

  always @(posedge clk) begin
    if (!rst_n) begin
      group_write <= 1'b0;
      header_index <= 2'd0;
      group_read <= 1'b0;
      groups_complete <= 2'd0;
    end else begin
      if (header_valid_in) begin
        header_index <= header_index + 2'd1;
        if (header_index == 2'd3)
          group_write <= !group_write;
      end
      if (group_pop)
        group_read <= !group_read;
      groups_complete <= groups_complete + {1'b0, header_valid_in & (header_index == 2'd3)} - {1'b0, group_pop};
    end
  end

  always @(posedge clk) begin
    if (header_valid_in)
      group[group_write][16*header_index +: 16] <= header_in;
  end

  // word fifo in two banks, so that any two neighbouring words read in parallel
  reg [127:0] bank_even [0:3];
  reg [127:0] bank_odd [0:3];
  reg [2:0]   write_pointer;
  reg [2:0]   read_pointer;
  reg [3:0]   count;

  wire [1:0]   even_index = read_pointer[2:1] + {1'b0, read_pointer[0]};
  wire [1:0]   odd_index = read_pointer[2:1];
  wire [127:0] even_word = bank_even[even_index];
  wire [127:0] odd_word = bank_odd[odd_index];

  assign word_count = count;
  assign word_pair = read_pointer[0] ? {even_word, odd_word} : {odd_word, even_word};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (word_valid_in)
        write_pointer <= write_pointer + 3'd1;
      read_pointer <= read_pointer + {1'b0, word_pop};
      count <= count + {3'd0, word_valid_in} - {2'd0, word_pop};
    end
  end

  always @(posedge clk) begin
    if (word_valid_in & !write_pointer[0])
      bank_even[write_pointer[2:1]] <= word_in;
    if (word_valid_in & write_pointer[0])
      bank_odd[write_pointer[2:1]] <= word_in;
  end

  // one credit pulse per word taken
  reg [3:0] credits_owed;
  reg       credit_out;

  wire [3:0] credits_due = credits_owed + {2'd0, word_pop};
  wire       credit_now = credits_due != 4'd0;

  assign sv_credit = credit_out;

  always @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= 4'd0;
      credit_out <= 1'b0;
    end else begin
      credits_owed <= credits_due - {3'd0, credit_now};
      credit_out <= credit_now;
    end
  end

endmodule
