module zsr_stream_slice #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  output wire             free,
  output wire             out_valid,
  output wire [WIDTH-1:0] out_data,
  input  wire             out_ready
);

  // Two places read in turn. out_ready comes straight from an AXI port and
  // reaches only the pointers and valid bits, never the data registers, so
  // its hold repair costs no setup on the bus. A push is taken only while a
  // place is empty.
  reg [WIDTH-1:0] entry [0:1];
  reg [1:0]       entry_valid;
  reg             write_pointer;
  reg             read_pointer;
  reg             valid_out;

  wire take = push & free;
  wire pop = valid_out & out_ready;
  wire [1:0] next_valid = (entry_valid | ({1'b0, take} << write_pointer)) & ~({1'b0, pop} << read_pointer);
  wire       next_read = read_pointer ^ pop;

  assign free = !(entry_valid[0] & entry_valid[1]);
  assign out_valid = valid_out;
  assign out_data = entry[read_pointer];

  always @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      valid_out <= 1'b0;
    end else begin
      entry_valid <= next_valid;
      write_pointer <= write_pointer ^ take;
      read_pointer <= next_read;
      valid_out <= next_valid[next_read];
    end
  end

  always @(posedge clk) begin
    if (take)
      entry[write_pointer] <= push_data;
  end

endmodule
