module reference_w_slice #(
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

  reg             main_valid;
  reg [WIDTH-1:0] main_data;
  reg [WIDTH-1:0] skid_data [0:1];
  reg [1:0]       skid_count;
  reg             skid_write;
  reg             skid_read;

  // Three places, so that the room for next cycle's push follows from the
  // registers and this cycle's push alone. The places held now and this
  // push leave one free whatever out_ready does. A push must follow a cycle
  // with room.
  wire [2:0] places_held = {2'd0, main_valid} + {2'd0, push} + {1'b0, skid_count};

  assign room = places_held <= 3'd2;
  assign out_valid = main_valid;
  assign out_data = main_data;

  // The push is written into the next skid place whenever the main place is
  // full, and counted there only when it does not pass straight to the main
  // place, so out_ready reaches the data registers through one select.
  wire skid_empty = skid_count == 2'd0;
  wire skid_taken = out_ready & main_valid & !skid_empty;
  wire skid_kept = push & main_valid & !(out_ready & skid_empty);

  always @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      main_valid <= out_ready ? (!skid_empty | push) : (main_valid | push);
      skid_count <= skid_count + {1'b0, skid_kept} - {1'b0, skid_taken};
      skid_write <= skid_write ^ skid_kept;
      skid_read <= skid_read ^ skid_taken;
    end
  end

  always @(posedge clk) begin
    if (out_ready | !main_valid)
      main_data <= skid_empty ? push_data : skid_data[skid_read];
    if (push & main_valid)
      skid_data[skid_write] <= push_data;
  end

endmodule
