module zsr_reload_headers (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        op_valid,
  input  wire [3:0]  op_tb_index,
  input  wire        rl_hdr_valid,
  input  wire [15:0] rl_hdr,
  input  wire        block_done,
  output wire        block_load,
  output wire        next_block_plane,
  output wire [5:0]  next_block_first_end,
  output wire        block_valid,
  output wire [3:0]  block_entry,
  output wire [1:0]  block_index,
  output wire        block_plane,
  output wire [4:0]  block_width,
  output wire        block_stencil_raw,
  output wire [7:0]  block_stencil,
  output wire [5:0]  block_row_bytes,
  output wire        block_last
);

  // A plane block takes ceil((72 + 64w + 512s) / 128) words and a raw one
  // 12 + 4s, where s is stencil_raw.
  function [4:0] block_words;
    input [5:0] header;
    begin
      if (header[4:0] <= 5'd16) begin
        block_words = {2'b00, header[5], 2'b00} + {1'b0, header[4:1]} + 5'd1 + {4'd0, header[0]};
      end else begin
        block_words = {2'b00, header[5], 2'b00} + 5'd12;
      end
    end
  endfunction

  // header input register
  reg        header_valid;
  reg [5:0]  header_code;
  reg [7:0]  header_stencil;

  always @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
    end else begin
      header_valid <= rl_hdr_valid;
    end
  end

  always @(posedge clk) begin
    header_code <= rl_hdr[5:0];
    header_stencil <= rl_hdr[15:8];
  end

  // header places, three quadrants of four blocks
  reg  [5:0]  code_store [0:11];
  reg  [7:0]  stencil_store [0:11];
  reg  [7:0]  group_order [0:2];
  reg  [2:0]  group_ready;
  reg  [1:0]  write_group;
  reg  [1:0]  write_block;
  wire [3:0]  write_place = {write_group, write_block};

  always @(posedge clk) begin
    if (header_valid) begin
      code_store[write_place] <= header_code;
      stencil_store[write_place] <= header_stencil;
    end
  end

  // send order of a quadrant, set as its last header is stored
  wire [4:0] words0 = block_words(code_store[{write_group, 2'd0}]);
  wire [4:0] words1 = block_words(code_store[{write_group, 2'd1}]);
  wire [4:0] words2 = block_words(code_store[{write_group, 2'd2}]);
  wire [4:0] words3 = block_words(header_code);

  wire before01 = words0 <= words1;
  wire before02 = words0 <= words2;
  wire before03 = words0 <= words3;
  wire before12 = words1 <= words2;
  wire before13 = words1 <= words3;
  wire before23 = words2 <= words3;

  wire [1:0] rank1 = {1'b0, before01} + {1'b0, !before12} + {1'b0, !before13};
  wire [1:0] rank2 = {1'b0, before02} + {1'b0, before12} + {1'b0, !before23};
  wire [1:0] rank3 = {1'b0, before03} + {1'b0, before13} + {1'b0, before23};

  // block 0 fills whichever position the other three leave
  reg [7:0] order;
  integer position;

  always @(*) begin
    for (position = 0; position < 4; position = position + 1) begin
      order[2*position +: 2] = ((rank1 == position[1:0]) ? 2'd1 : 2'd0)
                             | ((rank2 == position[1:0]) ? 2'd2 : 2'd0)
                             | ((rank3 == position[1:0]) ? 2'd3 : 2'd0);
    end
  end

  wire group_complete = header_valid && write_block == 2'd3;

  always @(posedge clk) begin
    if (group_complete) begin
      group_order[write_group] <= order;
    end
  end

  // pending reloads
  reg  [3:0] op_entry [0:2];
  reg  [1:0] op_write;
  reg  [1:0] op_read;
  reg  [1:0] op_count;

  always @(posedge clk) begin
    if (op_valid) begin
      op_entry[op_write] <= op_tb_index;
    end
  end

  // block sequencer
  reg  [1:0]  read_group;
  reg  [1:0]  read_position;
  wire [7:0]  read_order = group_order[read_group];
  wire [1:0]  next_index = read_order[2*read_position +: 2];
  wire [5:0]  next_code = code_store[{read_group, next_index}];
  wire        next_available = group_ready[read_group] && op_count != 2'd0;
  wire        next_plane = next_code[4:0] <= 5'd16;
  wire [4:0]  next_width = next_plane ? next_code[4:0] : 5'd24;
  wire [5:0]  next_row_bytes = {1'b0, next_width} + {2'b00, next_code[5], 3'd0};

  reg         current_valid;
  wire        load = !current_valid || block_done;
  wire        step = load && next_available;
  wire        group_end = step && read_position == 2'd3;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_group <= 2'd0;
      write_block <= 2'd0;
      group_ready <= 3'd0;
      op_write <= 2'd0;
      op_read <= 2'd0;
      op_count <= 2'd0;
      read_group <= 2'd0;
      read_position <= 2'd0;
    end else begin
      if (header_valid) begin
        write_block <= write_block + 2'd1;
      end
      if (group_complete) begin
        write_group <= (write_group == 2'd2) ? 2'd0 : write_group + 2'd1;
      end

      if (op_valid) begin
        op_write <= (op_write == 2'd2) ? 2'd0 : op_write + 2'd1;
      end
      if (group_end) begin
        op_read <= (op_read == 2'd2) ? 2'd0 : op_read + 2'd1;
      end
      op_count <= op_count + {1'b0, op_valid} - {1'b0, group_end};

      if (step) begin
        read_position <= read_position + 2'd1;
      end
      if (group_end) begin
        read_group <= (read_group == 2'd2) ? 2'd0 : read_group + 2'd1;
      end

      group_ready <= (group_ready
                      & ~({2'd0, group_end} << read_group))
                      | ({2'd0, group_complete} << write_group);
    end
  end

  // current block
  reg [3:0] current_entry;
  reg [1:0] current_index;
  reg       current_plane;
  reg [4:0] current_width;
  reg       current_stencil_raw;
  reg [7:0] current_stencil;
  reg [5:0] current_row_bytes;
  reg       current_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (load) begin
      current_valid <= next_available;
    end
  end

  always @(posedge clk) begin
    if (load) begin
      current_entry <= op_entry[op_read];
      current_index <= next_index;
      current_plane <= next_plane;
      current_width <= next_width;
      current_stencil_raw <= next_code[5];
      current_stencil <= stencil_store[{read_group, next_index}];
      current_row_bytes <= next_row_bytes;
      current_last <= read_position == 2'd3;
    end
  end

  assign block_valid = current_valid;
  assign block_entry = current_entry;
  assign block_index = current_index;
  assign block_plane = current_plane;
  assign block_width = current_width;
  assign block_stencil_raw = current_stencil_raw;
  assign block_stencil = current_stencil;
  assign block_row_bytes = current_row_bytes;
  assign block_load = load;
  assign next_block_plane = next_plane;
  assign next_block_first_end = next_row_bytes + (next_plane ? 6'd9 : 6'd0);
  assign block_last = current_last;

endmodule
