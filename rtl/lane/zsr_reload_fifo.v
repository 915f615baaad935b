module zsr_reload_fifo (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         rl_valid,
  input  wire [127:0] rl_data,
  input  wire [1:0]   consume,
  output wire [311:0] window,
  output wire [1:0]   window_count,
  output wire         rl_credit
);

  // input register
  reg          input_valid;
  reg  [127:0] input_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= rl_valid;
    end
  end

  always @(posedge clk) begin
    input_data <= rl_data;
  end

  // word store
  // Every input word is written at the write pointer, even when it goes
  // straight on to the window, so the entry clock enables depend on flops only.
  reg  [2:0]    write_pointer;
  reg  [2:0]    read_pointer;
  reg  [3:0]    fifo_count;
  wire [1023:0] entries;

  genvar entry;
  generate
    for (entry = 0; entry < 8; entry = entry + 1) begin : g_entry
      wire         entry_clk;
      reg  [127:0] entry_word;

      zsr_clock_gate u_gate (
        .clk       (clk),
        .enable    (input_valid && write_pointer == entry),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry_word <= input_data;
      end

      assign entries[128*entry +: 128] = entry_word;
    end
  endgenerate

  // window refill
  reg  [127:0] window_word0;
  reg  [127:0] window_word1;
  reg  [127:0] window_word2;
  reg  [1:0]   count;

  wire [1:0]   remaining = count - consume;
  wire [2:0]   room = 3'd3 - {1'b0, remaining};
  wire [3:0]   available = fifo_count + {3'd0, input_valid};
  wire [2:0]   read_next = read_pointer + 3'd1;
  wire [7:0]   first_entry = (fifo_count != 4'd0) ? (8'd1 << read_pointer) : 8'd0;
  wire [7:0]   second_entry = (fifo_count > 4'd1) ? (8'd1 << read_next) : 8'd0;
  wire         first_input = fifo_count == 4'd0;
  wire         second_input = fifo_count < 4'd2;

  reg  [1:0]   take;

  always @(*) begin
    if (room > 3'd1 && available > 4'd1) begin
      take = 2'd2;
    end else if (room != 3'd0 && available != 4'd0) begin
      take = 2'd1;
    end else begin
      take = 2'd0;
    end
  end

  // slot selects
  // Slots above the new count take whatever source lines up with them, because
  // the count alone marks which slots hold payload.
  reg  [2:0] slot0_window;
  reg  [7:0] slot0_entry;
  reg        slot0_input;
  reg  [1:0] slot1_window;
  reg  [7:0] slot1_entry;
  reg        slot1_input;
  reg        slot2_window;
  reg  [7:0] slot2_entry;
  reg        slot2_input;

  always @(*) begin
    slot0_window = 3'd0;
    slot0_entry = first_entry;
    slot0_input = first_input;
    if (remaining != 2'd0) begin
      slot0_window = 3'd1 << consume;
      slot0_entry = 8'd0;
      slot0_input = 1'b0;
    end

    slot1_window = 2'd0;
    slot1_entry = second_entry;
    slot1_input = second_input;
    if (remaining == 2'd1) begin
      slot1_entry = first_entry;
      slot1_input = first_input;
    end else if (remaining > 2'd1) begin
      slot1_window = consume[0] ? 2'b10 : 2'b01;
      slot1_entry = 8'd0;
      slot1_input = 1'b0;
    end

    slot2_window = 1'b0;
    slot2_entry = second_entry;
    slot2_input = second_input;
    if (remaining == 2'd2) begin
      slot2_entry = first_entry;
      slot2_input = first_input;
    end else if (remaining == 2'd3) begin
      slot2_window = 1'b1;
      slot2_entry = 8'd0;
      slot2_input = 1'b0;
    end
  end

  reg [127:0] next_word0;
  reg [127:0] next_word1;
  reg [127:0] next_word2;
  integer     index;

  always @(*) begin
    next_word0 = ({128{slot0_window[0]}} & window_word0)
               | ({128{slot0_window[1]}} & window_word1)
               | ({128{slot0_window[2]}} & window_word2)
               | ({128{slot0_input}} & input_data);
    next_word1 = ({128{slot1_window[0]}} & window_word1)
               | ({128{slot1_window[1]}} & window_word2)
               | ({128{slot1_input}} & input_data);
    next_word2 = ({128{slot2_window}} & window_word2)
               | ({128{slot2_input}} & input_data);
    for (index = 0; index < 8; index = index + 1) begin
      next_word0 = next_word0 | ({128{slot0_entry[index]}} & entries[128*index +: 128]);
      next_word1 = next_word1 | ({128{slot1_entry[index]}} & entries[128*index +: 128]);
      next_word2 = next_word2 | ({128{slot2_entry[index]}} & entries[128*index +: 128]);
    end
  end

  always @(posedge clk) begin
    window_word0 <= next_word0;
    window_word1 <= next_word1;
    window_word2 <= next_word2;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      count <= remaining + take;
      write_pointer <= write_pointer + {2'd0, input_valid};
      read_pointer <= read_pointer + {1'b0, take};
      fifo_count <= available - {2'd0, take};
    end
  end

  assign window = {window_word2[55:0], window_word1, window_word0};
  assign window_count = count;

  // credit return
  // A word leaves the store when it enters the window, and at most one credit
  // goes back a cycle, so the rest wait in credit_owed.
  reg  [3:0] credit_owed;
  reg        credit;
  wire [3:0] credit_total = credit_owed + {2'd0, take};

  always @(posedge clk) begin
    if (!rst_n) begin
      credit_owed <= 4'd0;
      credit <= 1'b0;
    end else begin
      credit <= credit_total != 4'd0;
      credit_owed <= credit_total - {3'd0, credit_total != 4'd0};
    end
  end

  assign rl_credit = credit;

endmodule
