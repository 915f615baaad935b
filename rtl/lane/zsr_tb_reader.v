module zsr_tb_reader (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         op_valid,
  input  wire [3:0]   op_tb_index,
  output wire         read_done_valid,
  output wire         tb_rd_req_valid,
  input  wire         tb_rd_req_ready,
  output wire [8:0]   tb_rd_req_addr,
  input  wire         tb_rd_valid,
  output wire         tb_rd_ready,
  input  wire [255:0] tb_rd_data,
  input  wire [4:0]   rows_freed,
  output wire         row_valid,
  output wire [3:0]   row_count,
  output wire [255:0] row_data
);

  reg [3:0] queue_index0;
  reg [3:0] queue_index1;
  reg [1:0] queue_count;
  reg [4:0] next_beat;
  reg [4:0] rows_reserved;
  reg       request_valid;
  reg [8:0] request_addr;
  reg       ready_reg;
  reg       data_valid;
  reg [255:0] data_reg;
  reg [4:0] rows_arrived;
  reg       done_reg;

  // space in the row buffer for one more request, freed rows a cycle late
  reg  [4:0] freed_reg;
  wire [4:0] rows_held = rows_reserved - freed_reg;

  always @(posedge clk) begin
    if (!rst_n) begin
      freed_reg <= 5'd0;
    end else begin
      freed_reg <= rows_freed;
    end
  end

  wire       can_load = (queue_count != 2'd0) && (rows_held < 5'd16);

  // The request register is reloaded either when the port takes the current
  // request or when it is empty. Both next states are built from flops so
  // that tb_rd_req_ready only selects between them.
  wire load_taken = can_load;
  wire load_held  = can_load && !request_valid;

  wire last_beat  = (next_beat == 5'd31);
  wire pop_taken  = load_taken && last_beat;
  wire pop_held   = load_held && last_beat;

  // op queue after a pop, then the push
  wire [1:0] count_after_pop_taken = queue_count - {1'b0, pop_taken};
  wire [1:0] count_after_pop_held  = queue_count - {1'b0, pop_held};
  wire [3:0] index0_after_pop_taken = pop_taken ? queue_index1 : queue_index0;
  wire [3:0] index0_after_pop_held  = pop_held ? queue_index1 : queue_index0;

  wire [1:0] count_taken  = count_after_pop_taken + {1'b0, op_valid};
  wire [1:0] count_held   = count_after_pop_held + {1'b0, op_valid};
  wire [3:0] index0_taken = (op_valid && count_after_pop_taken == 2'd0) ? op_tb_index : index0_after_pop_taken;
  wire [3:0] index0_held  = (op_valid && count_after_pop_held == 2'd0) ? op_tb_index : index0_after_pop_held;
  wire [3:0] index1_taken = (op_valid && count_after_pop_taken == 2'd1) ? op_tb_index : queue_index1;
  wire [3:0] index1_held  = (op_valid && count_after_pop_held == 2'd1) ? op_tb_index : queue_index1;

  wire       valid_taken    = load_taken;
  wire       valid_held     = load_held || request_valid;
  wire [8:0] addr_taken     = load_taken ? {queue_index0, next_beat} : request_addr;
  wire [8:0] addr_held      = load_held ? {queue_index0, next_beat} : request_addr;
  wire [4:0] beat_taken     = next_beat + {4'd0, load_taken};
  wire [4:0] beat_held      = next_beat + {4'd0, load_held};
  wire [4:0] reserved_taken = rows_reserved + {4'd0, load_taken};
  wire [4:0] reserved_held  = rows_reserved + {4'd0, load_held};

  // request side
  always @(posedge clk) begin
    if (!rst_n) begin
      queue_index0  <= 4'd0;
      queue_index1  <= 4'd0;
      queue_count   <= 2'd0;
      next_beat     <= 5'd0;
      rows_reserved <= 5'd0;
      request_valid <= 1'b0;
      request_addr  <= 9'd0;
    end else if (tb_rd_req_ready) begin
      queue_index0  <= index0_taken;
      queue_index1  <= index1_taken;
      queue_count   <= count_taken;
      next_beat     <= beat_taken;
      rows_reserved <= reserved_taken;
      request_valid <= valid_taken;
      request_addr  <= addr_taken;
    end else begin
      queue_index0  <= index0_held;
      queue_index1  <= index1_held;
      queue_count   <= count_held;
      next_beat     <= beat_held;
      rows_reserved <= reserved_held;
      request_valid <= valid_held;
      request_addr  <= addr_held;
    end
  end

  // Every request has a row reserved before it is issued, so read data is
  // always taken.
  always @(posedge clk) begin
    if (!rst_n) begin
      ready_reg  <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      ready_reg  <= 1'b1;
      data_valid <= tb_rd_valid & ready_reg;
    end
  end

  always @(posedge clk) begin
    data_reg <= tb_rd_data;
  end

  // arrival count and read done
  always @(posedge clk) begin
    if (!rst_n) begin
      rows_arrived <= 5'd0;
      done_reg     <= 1'b0;
    end else begin
      rows_arrived <= rows_arrived + {4'd0, data_valid};
      done_reg     <= data_valid && (rows_arrived == 5'd31);
    end
  end

  assign tb_rd_req_valid = request_valid;
  assign tb_rd_req_addr  = request_addr;
  assign tb_rd_ready     = ready_reg;
  assign read_done_valid = done_reg;
  assign row_valid       = data_valid;
  assign row_count       = rows_arrived[3:0];
  assign row_data        = data_reg;

endmodule
