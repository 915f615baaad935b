module zsr_stream_w_slice #(
  parameter WIDTH = 8
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  output wire             room,
  output wire             out_valid,
  output wire [WIDTH-1:0] out_data,
  input  wire             out_ready
);

  // Three places read in turn, so that the room for next cycle's push
  // follows from the registers and this cycle's push alone: the places held
  // now and this push leave one free whatever out_ready does. A push must
  // follow a cycle with room. out_ready comes straight from the AXI port and
  // reaches only the pointer, the count and wvalid, never the 257-bit data
  // registers, so its hold repair costs no setup on the bus.
  reg [WIDTH-1:0] entry [0:2];
  reg [1:0]       places_held;
  reg [1:0]       write_pointer;
  reg [1:0]       read_pointer;
  reg             valid_out;

  wire pop = valid_out & out_ready;
  wire [1:0] next_held = places_held + {1'b0, push} - {1'b0, pop};

  assign room = {1'b0, places_held} + {2'd0, push} <= 3'd2;
  assign out_valid = valid_out;
  assign out_data = entry[read_pointer];

  always @(posedge clk) begin
    if (!rst_n) begin
      places_held <= 2'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      valid_out <= 1'b0;
    end else begin
      places_held <= next_held;
      if (push)
        write_pointer <= write_pointer == 2'd2 ? 2'd0 : write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer == 2'd2 ? 2'd0 : read_pointer + 2'd1;
      valid_out <= next_held != 2'd0;
    end
  end

  always @(posedge clk) begin
    if (push)
      entry[write_pointer] <= push_data;
  end

endmodule
