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
  output wire         word_arrive,
  output wire [127:0] head_word,
  output wire [127:0] next_word,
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
  reg [127:0] places;
  reg        group_write;
  reg [1:0]  header_index;
  reg        group_read;
  reg [1:0]  groups_complete;

  assign group_valid = groups_complete != 2'd0;
  assign group_headers = group_read ? places[127:64] : places[63:0];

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

  // one register per place, because a part-select write into a memory word
  // is read differently by synthesis
  genvar index;
  generate
    for (index = 0; index < 8; index = index + 1) begin : g_place
      always @(posedge clk) begin
        if (header_valid_in & ({group_write, header_index} == index))
          places[16*index +: 16] <= header_in;
      end
    end
  endgenerate

  // Word FIFO of ten: the head pair in registers of its own and eight bank
  // places behind it. Ten places cover the six-cycle credit loop with four
  // words to spare, which a raw quadrant needs to keep its share of W busy.
  // Word n of the link always goes to bank place n mod 8 as well, so the
  // write does not wait for the pop. The place it overwrites belongs to a
  // word that is already in the head pair or gone. The pop of each cycle
  // comes from a register of the save engine, decided a cycle ahead.

  // bank place of the next link word
  reg [7:0] link_place;

  always @(posedge clk) begin
    if (!rst_n)
      link_place <= 8'd1;
    else if (sv_valid)
      link_place <= {link_place[6:0], link_place[7]};
  end

  // Each 32-bit group keeps its own copy of the FIFO state, its bank write
  // enables decoded straight from the link valid, and the selects of its
  // part of the head pair, so that no control register drives the whole
  // width. The copies are kept, because synthesis would otherwise merge them.
  genvar group;
  generate
    for (group = 0; group < 4; group = group + 1) begin : g_bank_group
      reg [31:0] head_part;
      reg [31:0] next_part;
      reg [7:0]  write_enable;
      reg        valid_in;
      reg [3:0]  words;
      reg [2:0]  read_place;
      reg [31:0] bank_even [0:3];
      reg [31:0] bank_odd [0:3];

      (* keep *)
      always @(posedge clk) begin
        if (!rst_n) begin
          valid_in <= 1'b0;
          words <= 4'd0;
          read_place <= 3'd0;
        end else begin
          valid_in <= sv_valid;
          words <= words + {3'd0, valid_in} - {2'd0, word_pop};
          read_place <= read_place + {1'b0, word_pop};
        end
      end

      // no reset, because a write to a place that holds no word is harmless
      (* keep *)
      always @(posedge clk) begin
        write_enable <= {8{sv_valid}} & link_place;
      end

      integer row;

      always @(posedge clk) begin
        for (row = 0; row < 4; row = row + 1) begin
          if (write_enable[2*row])
            bank_even[row] <= word_in[32*group +: 32];
          if (write_enable[2*row+1])
            bank_odd[row] <= word_in[32*group +: 32];
        end
      end

      // bank reads of the two words behind the head pair
      wire [2:0]  behind = read_place + 3'd2;
      wire [1:0]  even_row = behind[2:1] + {1'b0, behind[0]};
      wire [31:0] even_read = bank_even[even_row];
      wire [31:0] odd_read = bank_odd[behind[2:1]];

      // Head pair after the pop, as one-hot selects of the pair itself, the
      // two bank reads and the link register. The link word joins the pair
      // when it lands in it, and the two bank words come in the order of
      // read_place's parity.
      wire [3:0] arrive_at;

      assign arrive_at[0] = valid_in & (words == 4'd0);
      assign arrive_at[1] = valid_in & (words == 4'd1);
      assign arrive_at[2] = valid_in & (words == 4'd2);
      assign arrive_at[3] = valid_in & (words == 4'd3);

      wire pop_none = word_pop == 2'd0;
      wire pop_one = word_pop == 2'd1;
      wire pop_two = word_pop == 2'd2;
      wire odd_first = read_place[0];

      wire head_from_head = pop_none & !arrive_at[0];
      wire head_from_next = pop_one & !arrive_at[1];
      wire head_from_bank = pop_two & !arrive_at[2];
      wire head_from_even = head_from_bank & !odd_first;
      wire head_from_odd = head_from_bank & odd_first;
      wire head_from_link = (pop_none & arrive_at[0]) | (pop_one & arrive_at[1]) | (pop_two & arrive_at[2]);

      wire next_from_next = pop_none & !arrive_at[1];
      wire next_from_first = pop_one & !arrive_at[2];
      wire next_from_second = pop_two & !arrive_at[3];
      wire next_from_even = (next_from_first & !odd_first) | (next_from_second & odd_first);
      wire next_from_odd = (next_from_first & odd_first) | (next_from_second & !odd_first);
      wire next_from_link = (pop_none & arrive_at[1]) | (pop_one & arrive_at[2]) | (pop_two & arrive_at[3]);

      wire [31:0] link_part = word_in[32*group +: 32];

      always @(posedge clk) begin
        head_part <= ({32{head_from_head}} & head_part)
                   | ({32{head_from_next}} & next_part)
                   | ({32{head_from_even}} & even_read)
                   | ({32{head_from_odd}} & odd_read)
                   | ({32{head_from_link}} & link_part);
        next_part <= ({32{next_from_next}} & next_part)
                   | ({32{next_from_even}} & even_read)
                   | ({32{next_from_odd}} & odd_read)
                   | ({32{next_from_link}} & link_part);
      end

      assign head_word[32*group +: 32] = head_part;
      assign next_word[32*group +: 32] = next_part;
    end
  endgenerate

  assign word_arrive = word_valid_in;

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
