module slice_miter (
  input wire       clk,
  input wire       rst_n,
  input wire       push,
  input wire [3:0] push_data,
  input wire       out_ready
);

  wire       free_reference, valid_reference, free_new, valid_new;
  wire [3:0] data_reference, data_new;

  reference_slice #(.WIDTH(4)) u_reference (.clk(clk), .rst_n(rst_n), .push(push), .push_data(push_data),
    .free(free_reference), .out_valid(valid_reference), .out_data(data_reference), .out_ready(out_ready));
  zsr_stream_slice #(.WIDTH(4)) u_new (.clk(clk), .rst_n(rst_n), .push(push), .push_data(push_data),
    .free(free_new), .out_valid(valid_new), .out_data(data_new), .out_ready(out_ready));

  reg started = 1'b0;
  always @(posedge clk)
    started <= 1'b1;

  // reset first, and a push only while a place is free, as the callers do
  initial assume (!rst_n);
  always @* if (!free_reference) assume (!push);

  always @(posedge clk) begin
    if (started) begin
      assert (free_new == free_reference);
      assert (valid_new == valid_reference);
      if (valid_reference)
        assert (data_new == data_reference);
    end
  end

endmodule
