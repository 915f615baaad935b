module w_slice_miter (
  input wire       clk,
  input wire       rst_n,
  input wire       push,
  input wire [3:0] push_data,
  input wire       out_ready
);

  wire       room_reference, valid_reference, room_new, valid_new;
  wire [3:0] data_reference, data_new;

  reference_w_slice #(.WIDTH(4)) u_reference (.clk(clk), .rst_n(rst_n), .push(push), .push_data(push_data),
    .room(room_reference), .out_valid(valid_reference), .out_data(data_reference), .out_ready(out_ready));
  zsr_stream_w_slice #(.WIDTH(4)) u_new (.clk(clk), .rst_n(rst_n), .push(push), .push_data(push_data),
    .room(room_new), .out_valid(valid_new), .out_data(data_new), .out_ready(out_ready));

  reg started = 1'b0;
  reg room_before = 1'b0;
  always @(posedge clk) begin
    started <= 1'b1;
    room_before <= rst_n ? room_reference : 1'b1;
  end

  // reset first, and a push only after a cycle with room, as the save engine does
  initial assume (!rst_n);
  always @* if (!room_before) assume (!push);

  always @(posedge clk) begin
    if (started) begin
      assert (room_new == room_reference);
      assert (valid_new == valid_reference);
      if (valid_reference)
        assert (data_new == data_reference);
    end
  end

endmodule
