module reference_slice #(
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

  reg             main_valid;
  reg [WIDTH-1:0] main_data;
  reg             skid_valid;
  reg [WIDTH-1:0] skid_data;

  // a push is taken only while the skid place is empty, so out_ready
  // reaches the registers through one mux and never the producer
  assign free = !skid_valid;
  assign out_valid = main_valid;
  assign out_data = main_data;

  wire             popped_valid = skid_valid | push;
  wire [WIDTH-1:0] popped_data = skid_valid ? skid_data : push_data;
  wire             held_valid = main_valid | push;
  wire [WIDTH-1:0] held_data = main_valid ? main_data : push_data;

  always @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= out_ready ? popped_valid : held_valid;
      skid_valid <= !out_ready & (skid_valid | (main_valid & push));
    end
  end

  always @(posedge clk) begin
    main_data <= out_ready ? popped_data : held_data;
    if (main_valid & push & !skid_valid)
      skid_data <= push_data;
  end

endmodule
