module zsr_cmd_queue #(
  parameter SLOTS = 64
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cmd_valid,
  output reg         cmd_ready,
  input  wire        cmd_op,
  input  wire [6:0]  cmd_slot,
  input  wire [3:0]  cmd_tb_index,
  input  wire [34:0] cmd_addr,
  input  wire        pop,
  output reg         head_valid,
  output reg         head_op,
  output reg  [6:0]  head_slot,
  output reg  [3:0]  head_tb_index,
  output reg  [34:0] head_addr,
  output reg         head_in_range,
  output wire [3:0]  queued,
  output wire [8:0]  held_valid,
  output wire [8:0]  held_op,
  output wire [62:0] held_slot
);

  localparam [7:0] SLOT_LIMIT = SLOTS;

  // input register
  reg        in_valid;
  reg        in_op;
  reg [6:0]  in_slot;
  reg [3:0]  in_tb_index;
  reg [34:0] in_addr;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cmd_valid & cmd_ready;
    end
  end

  always @(posedge clk) begin
    if (cmd_ready) begin
      in_op <= cmd_op;
      in_slot <= cmd_slot;
      in_tb_index <= cmd_tb_index;
      in_addr <= cmd_addr;
    end
  end

  wire in_in_range = {1'b0, in_slot} < SLOT_LIMIT;

  // queue of eight
  reg [7:0]  entry_valid;
  reg [7:0]  entry_op;
  reg [7:0]  entry_in_range;
  reg [6:0]  entry_slot [0:7];
  reg [3:0]  entry_tb_index [0:7];
  reg [34:0] entry_addr [0:7];
  reg [2:0]  write_ptr;
  reg [2:0]  read_ptr;
  reg [3:0]  count;

  wire [3:0] count_next = count + {3'd0, in_valid} - {3'd0, pop};

  always @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 4'd0;
      cmd_ready <= 1'b0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 3'd1;
      end
      if (pop) begin
        read_ptr <= read_ptr + 3'd1;
      end
      count <= count_next;
      // a command may still sit in the input register, so one place is kept for it
      cmd_ready <= ({1'b0, count_next} + {4'd0, cmd_ready}) <= 5'd7;
    end
  end

  always @(posedge clk) begin : valid_update
    integer k;
    if (!rst_n) begin
      entry_valid <= 8'd0;
    end else begin
      for (k = 0; k < 8; k = k + 1) begin
        if (in_valid && write_ptr == k[2:0]) begin
          entry_valid[k] <= 1'b1;
        end else if (pop && read_ptr == k[2:0]) begin
          entry_valid[k] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin : entry_update
    integer k;
    for (k = 0; k < 8; k = k + 1) begin
      if (in_valid && write_ptr == k[2:0]) begin
        entry_op[k] <= in_op;
        entry_in_range[k] <= in_in_range;
        entry_slot[k] <= in_slot;
        entry_tb_index[k] <= in_tb_index;
        entry_addr[k] <= in_addr;
      end
    end
  end

  // the head is kept in its own register, so that the hazard check starts from
  // flops and not from the entry mux.
  wire [2:0] next_read_ptr = pop ? read_ptr + 3'd1 : read_ptr;
  wire head_from_input = in_valid & (write_ptr == next_read_ptr);

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= count_next != 4'd0;
    end
  end

  always @(posedge clk) begin
    if (head_from_input) begin
      head_op <= in_op;
      head_in_range <= in_in_range;
      head_slot <= in_slot;
      head_tb_index <= in_tb_index;
      head_addr <= in_addr;
    end else begin
      head_op <= entry_op[next_read_ptr];
      head_in_range <= entry_in_range[next_read_ptr];
      head_slot <= entry_slot[next_read_ptr];
      head_tb_index <= entry_tb_index[next_read_ptr];
      head_addr <= entry_addr[next_read_ptr];
    end
  end

  assign queued = count + {3'd0, in_valid};

  // accepted commands for the hold check
  assign held_valid = {in_valid, entry_valid};
  assign held_op = {in_op, entry_op};

  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : gen_held
      assign held_slot[e*7 +: 7] = entry_slot[e];
    end
  endgenerate

  assign held_slot[62:56] = in_slot;

endmodule
