module zsr_cmd_queue #(
  parameter SLOTS = 64
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         cmd_valid,
  output reg          cmd_ready,
  input  wire         cmd_op,
  input  wire [6:0]   cmd_slot,
  input  wire [3:0]   cmd_tb_index,
  input  wire [34:0]  cmd_addr,

  input  wire         save_pop,
  output reg          save_head_valid,
  output reg  [6:0]   save_head_slot,
  output reg  [3:0]   save_head_tb_index,
  output reg  [34:0]  save_head_addr,
  output reg          save_head_in_range,
  output reg          save_head_first,
  output reg          save_head_ordered,

  input  wire         reload_pop,
  output reg          reload_head_valid,
  output reg  [6:0]   reload_head_slot,
  output reg  [3:0]   reload_head_tb_index,
  output reg  [34:0]  reload_head_addr,
  output reg          reload_head_in_range,
  output reg          reload_head_first,
  output reg          reload_head_ordered,

  output wire [3:0]   queued,
  output wire [16:0]  held_valid,
  output wire [16:0]  held_op,
  output wire [118:0] held_slot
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
  wire in_save = in_valid & ~in_op;
  wire in_reload = in_valid & in_op;

  // a queue of eight for each op
  reg [7:0]  save_valid;
  reg [7:0]  save_in_range;
  reg [6:0]  save_slot [0:7];
  reg [3:0]  save_tb_index [0:7];
  reg [34:0] save_addr [0:7];
  reg [3:0]  save_wait [0:7];
  reg [7:0]  save_ordered;
  reg [2:0]  save_write_ptr;
  reg [2:0]  save_read_ptr;
  reg [3:0]  save_count;

  reg [7:0]  reload_valid;
  reg [7:0]  reload_in_range;
  reg [6:0]  reload_slot [0:7];
  reg [3:0]  reload_tb_index [0:7];
  reg [34:0] reload_addr [0:7];
  reg [3:0]  reload_wait [0:7];
  reg [7:0]  reload_ordered;
  reg [2:0]  reload_write_ptr;
  reg [2:0]  reload_read_ptr;
  reg [3:0]  reload_count;

  wire [3:0] save_count_next = save_count + {3'd0, in_save} - {3'd0, save_pop};
  wire [3:0] reload_count_next = reload_count + {3'd0, in_reload} - {3'd0, reload_pop};
  wire [3:0] count = save_count + reload_count;
  wire [3:0] count_next = save_count_next + reload_count_next;

  // Each command counts the commands of the other op queued ahead of it, down
  // as they start. It is marked ordered when one of them names its slot, entry
  // or address, and then never starts ahead of them.
  reg in_meets_save;
  reg in_meets_reload;

  always @(*) begin : order_check
    integer k;
    in_meets_save = 1'b0;
    in_meets_reload = 1'b0;
    for (k = 0; k < 8; k = k + 1) begin
      if (save_valid[k] && (save_slot[k] == in_slot || save_tb_index[k] == in_tb_index || save_addr[k] == in_addr)) begin
        in_meets_save = 1'b1;
      end
      if (reload_valid[k] && (reload_slot[k] == in_slot || reload_tb_index[k] == in_tb_index || reload_addr[k] == in_addr)) begin
        in_meets_reload = 1'b1;
      end
    end
  end


  reg [3:0] save_wait_next [0:7];
  reg [3:0] reload_wait_next [0:7];

  always @(*) begin : wait_count
    integer k;
    for (k = 0; k < 8; k = k + 1) begin
      if (in_save && save_write_ptr == k[2:0]) begin
        save_wait_next[k] = reload_count_next;
      end else if (reload_pop && save_wait[k] != 4'd0) begin
        save_wait_next[k] = save_wait[k] - 4'd1;
      end else begin
        save_wait_next[k] = save_wait[k];
      end
      if (in_reload && reload_write_ptr == k[2:0]) begin
        reload_wait_next[k] = save_count_next;
      end else if (save_pop && reload_wait[k] != 4'd0) begin
        reload_wait_next[k] = reload_wait[k] - 4'd1;
      end else begin
        reload_wait_next[k] = reload_wait[k];
      end
    end
  end

  // pointers and ready
  always @(posedge clk) begin
    if (!rst_n) begin
      save_write_ptr <= 3'd0;
      save_read_ptr <= 3'd0;
      save_count <= 4'd0;
      reload_write_ptr <= 3'd0;
      reload_read_ptr <= 3'd0;
      reload_count <= 4'd0;
      cmd_ready <= 1'b0;
    end else begin
      if (in_save) begin
        save_write_ptr <= save_write_ptr + 3'd1;
      end
      if (save_pop) begin
        save_read_ptr <= save_read_ptr + 3'd1;
      end
      if (in_reload) begin
        reload_write_ptr <= reload_write_ptr + 3'd1;
      end
      if (reload_pop) begin
        reload_read_ptr <= reload_read_ptr + 3'd1;
      end
      save_count <= save_count_next;
      reload_count <= reload_count_next;
      // a command may still sit in the input register, so one place is kept for it
      cmd_ready <= ({1'b0, count_next} + {4'd0, cmd_ready}) <= 5'd7;
    end
  end

  // entries
  always @(posedge clk) begin : valid_update
    integer k;
    if (!rst_n) begin
      save_valid <= 8'd0;
      reload_valid <= 8'd0;
    end else begin
      for (k = 0; k < 8; k = k + 1) begin
        if (in_save && save_write_ptr == k[2:0]) begin
          save_valid[k] <= 1'b1;
        end else if (save_pop && save_read_ptr == k[2:0]) begin
          save_valid[k] <= 1'b0;
        end
        if (in_reload && reload_write_ptr == k[2:0]) begin
          reload_valid[k] <= 1'b1;
        end else if (reload_pop && reload_read_ptr == k[2:0]) begin
          reload_valid[k] <= 1'b0;
        end
      end
    end
  end

  always @(posedge clk) begin : wait_update
    integer k;
    for (k = 0; k < 8; k = k + 1) begin
      save_wait[k] <= save_wait_next[k];
      reload_wait[k] <= reload_wait_next[k];
    end
  end

  always @(posedge clk) begin : entry_update
    integer k;
    for (k = 0; k < 8; k = k + 1) begin
      if (in_save && save_write_ptr == k[2:0]) begin
        save_ordered[k] <= in_meets_reload;
        save_in_range[k] <= in_in_range;
        save_slot[k] <= in_slot;
        save_tb_index[k] <= in_tb_index;
        save_addr[k] <= in_addr;
      end
      if (in_reload && reload_write_ptr == k[2:0]) begin
        reload_ordered[k] <= in_meets_save;
        reload_in_range[k] <= in_in_range;
        reload_slot[k] <= in_slot;
        reload_tb_index[k] <= in_tb_index;
        reload_addr[k] <= in_addr;
      end
    end
  end

  // each head is kept in its own register, so that the hazard check starts
  // from flops and not from the entry mux.
  wire [2:0] save_next_read = save_pop ? save_read_ptr + 3'd1 : save_read_ptr;
  wire [2:0] reload_next_read = reload_pop ? reload_read_ptr + 3'd1 : reload_read_ptr;
  wire save_from_input = in_save & (save_write_ptr == save_next_read);
  wire reload_from_input = in_reload & (reload_write_ptr == reload_next_read);

  always @(posedge clk) begin
    if (!rst_n) begin
      save_head_valid <= 1'b0;
      reload_head_valid <= 1'b0;
    end else begin
      save_head_valid <= save_count_next != 4'd0;
      reload_head_valid <= reload_count_next != 4'd0;
    end
  end

  always @(posedge clk) begin
    save_head_first <= save_wait_next[save_next_read] == 4'd0;
    if (save_from_input) begin
      save_head_ordered <= in_meets_reload;
      save_head_in_range <= in_in_range;
      save_head_slot <= in_slot;
      save_head_tb_index <= in_tb_index;
      save_head_addr <= in_addr;
    end else begin
      save_head_ordered <= save_ordered[save_next_read];
      save_head_in_range <= save_in_range[save_next_read];
      save_head_slot <= save_slot[save_next_read];
      save_head_tb_index <= save_tb_index[save_next_read];
      save_head_addr <= save_addr[save_next_read];
    end
  end

  always @(posedge clk) begin
    reload_head_first <= reload_wait_next[reload_next_read] == 4'd0;
    if (reload_from_input) begin
      reload_head_ordered <= in_meets_save;
      reload_head_in_range <= in_in_range;
      reload_head_slot <= in_slot;
      reload_head_tb_index <= in_tb_index;
      reload_head_addr <= in_addr;
    end else begin
      reload_head_ordered <= reload_ordered[reload_next_read];
      reload_head_in_range <= reload_in_range[reload_next_read];
      reload_head_slot <= reload_slot[reload_next_read];
      reload_head_tb_index <= reload_tb_index[reload_next_read];
      reload_head_addr <= reload_addr[reload_next_read];
    end
  end

  assign queued = count + {3'd0, in_valid};

  // accepted commands for the hold check
  assign held_valid = {in_valid, reload_valid, save_valid};
  assign held_op = {in_op, 8'hff, 8'h00};

  genvar e;
  generate
    for (e = 0; e < 8; e = e + 1) begin : gen_held
      assign held_slot[e*7 +: 7] = save_slot[e];
      assign held_slot[56 + e*7 +: 7] = reload_slot[e];
    end
  endgenerate

  assign held_slot[118:112] = in_slot;

endmodule
