module zsr_compress_width (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         row_valid,
  input  wire         row_first,
  input  wire         row_last,
  input  wire [191:0] residuals,
  output wire         width_valid,
  output wire [4:0]   depth_code
);

  // bit i marks a residual whose bits i and i+1 differ
  reg [22:0] row_change;
  reg        row_nonzero;
  integer    x;
  always @(*) begin
    row_change  = 23'd0;
    row_nonzero = 1'b0;
    for (x = 0; x < 8; x = x + 1) begin
      row_change  = row_change | (residuals[24*x +: 23] ^ residuals[24*x+1 +: 23]);
      row_nonzero = row_nonzero | (residuals[24*x +: 24] != 24'd0);
    end
  end

  reg [22:0] stage_change;
  reg        stage_nonzero;
  reg        stage_valid;
  reg        stage_first;
  reg        stage_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_first <= 1'b0;
      stage_last  <= 1'b0;
    end else begin
      stage_valid <= row_valid;
      stage_first <= row_valid && row_first;
      stage_last  <= row_valid && row_last;
    end
  end

  always @(posedge clk) begin
    stage_change  <= row_change;
    stage_nonzero <= row_nonzero;
  end

  // block accumulation
  reg [22:0] block_change;
  reg        block_nonzero;
  wire [22:0] total_change  = stage_first ? stage_change : (block_change | stage_change);
  wire        total_nonzero = stage_first ? stage_nonzero : (block_nonzero | stage_nonzero);

  always @(posedge clk) begin
    if (!rst_n) begin
      block_change  <= 23'd0;
      block_nonzero <= 1'b0;
    end else if (stage_valid) begin
      block_change  <= total_change;
      block_nonzero <= total_nonzero;
    end
  end

  // width class is one above the highest sign change
  reg [4:0] class_code;
  integer   bit_index;
  always @(*) begin
    if (total_change[22:15] != 8'd0) begin
      class_code = 5'd24;
    end else if (total_change[14:0] != 15'd0) begin
      class_code = 5'd0;
      for (bit_index = 0; bit_index < 15; bit_index = bit_index + 1) begin
        if (total_change[bit_index]) begin
          class_code = bit_index[4:0] + 5'd2;
        end
      end
    end else if (total_nonzero) begin
      class_code = 5'd1;
    end else begin
      class_code = 5'd0;
    end
  end

  reg       result_valid;
  reg [4:0] result_code;

  always @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_code  <= 5'd0;
    end else begin
      result_valid <= stage_last;
      if (stage_last) begin
        result_code <= class_code;
      end
    end
  end

  assign width_valid = result_valid;
  assign depth_code  = result_code;

endmodule
