module zsr_compressor (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         row_valid,
  input  wire [3:0]   row_count,
  input  wire [255:0] row_data,
  output wire         block_valid,
  output wire         block_slot,
  output wire [71:0]  plane0,
  output wire [71:0]  plane1,
  output wire [127:0] first_row0,
  output wire [127:0] first_row1,
  output wire [15:0]  header0,
  output wire [15:0]  header1
);

  // input row
  wire [2:0] row_y    = row_count[2:0];
  wire       row_slot = row_count[3];

  reg [23:0] in_depth [0:7];
  reg [7:0]  in_stencil [0:7];
  integer    x;
  always @(*) begin
    for (x = 0; x < 8; x = x + 1) begin
      in_depth[x]   = row_data[32*x +: 24];
      in_stencil[x] = row_data[32*x+24 +: 8];
    end
  end

  // plane from rows 0 and 1
  reg [23:0] anchor;
  reg [23:0] slope_x;
  reg [23:0] slope_y;

  always @(posedge clk) begin
    if (row_valid && row_y == 3'd0) begin
      anchor  <= in_depth[0];
      slope_x <= in_depth[1] - in_depth[0];
    end
    if (row_valid && row_y == 3'd1) begin
      slope_y <= in_depth[0] - anchor;
    end
  end

  // stencil constant check
  reg [7:0] stencil_ref;
  reg       stencil_same;
  reg [7:0] row_ref;
  reg       row_same;
  always @(*) begin
    row_ref  = (row_y == 3'd0) ? in_stencil[0] : stencil_ref;
    row_same = 1'b1;
    for (x = 0; x < 8; x = x + 1) begin
      row_same = row_same & (in_stencil[x] == row_ref);
    end
  end

  reg       final_same;
  reg [7:0] final_stencil;

  always @(posedge clk) begin
    if (row_valid) begin
      stencil_ref  <= row_ref;
      stencil_same <= row_same & ((row_y == 3'd0) | stencil_same);
    end
    if (row_valid && row_y == 3'd7) begin
      final_same    <= row_same & stencil_same;
      final_stencil <= stencil_ref;
    end
  end

  // slope multiples
  reg         s2_valid;
  reg [2:0]   s2_y;
  reg         s2_slot;
  reg [191:0] s2_depth;

  always @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= row_valid;
    end
  end

  always @(posedge clk) begin
    s2_y    <= row_y;
    s2_slot <= row_slot;
    for (x = 0; x < 8; x = x + 1) begin
      s2_depth[24*x +: 24] <= in_depth[x];
    end
  end

  reg [23:0] multiple3;
  reg [23:0] multiple5;
  reg [23:0] multiple6;
  reg [23:0] multiple7;

  always @(posedge clk) begin
    if (s2_valid && s2_y == 3'd0) begin
      multiple3 <= slope_x + {slope_x[22:0], 1'b0};
      multiple5 <= slope_x + {slope_x[21:0], 2'b0};
      multiple6 <= {slope_x[22:0], 1'b0} + {slope_x[21:0], 2'b0};
      multiple7 <= {slope_x[20:0], 3'b0} - slope_x;
    end
  end

  // plane store for the packer, one place per buffered block
  reg [71:0] plane_store0;
  reg [71:0] plane_store1;

  always @(posedge clk) begin
    if (row_valid && row_y == 3'd7 && !row_slot) begin
      plane_store0 <= {slope_y, slope_x, anchor};
    end
    if (row_valid && row_y == 3'd7 && row_slot) begin
      plane_store1 <= {slope_y, slope_x, anchor};
    end
  end

  // predictions, row 0 from the multiples and later rows by slope_y
  reg         s3_valid;
  reg [2:0]   s3_y;
  reg         s3_slot;
  reg [191:0] s3_depth;

  always @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always @(posedge clk) begin
    s3_y     <= s2_y;
    s3_slot  <= s2_slot;
    s3_depth <= s2_depth;
  end

  reg [191:0] prediction;

  always @(posedge clk) begin
    if (s3_valid && s3_y == 3'd0) begin
      prediction[23:0]    <= anchor;
      prediction[47:24]   <= anchor + slope_x;
      prediction[71:48]   <= anchor + {slope_x[22:0], 1'b0};
      prediction[95:72]   <= anchor + multiple3;
      prediction[119:96]  <= anchor + {slope_x[21:0], 2'b0};
      prediction[143:120] <= anchor + multiple5;
      prediction[167:144] <= anchor + multiple6;
      prediction[191:168] <= anchor + multiple7;
    end else if (s3_valid) begin
      for (x = 0; x < 8; x = x + 1) begin
        prediction[24*x +: 24] <= prediction[24*x +: 24] + slope_y;
      end
    end
  end

  // residuals
  reg         s4_valid;
  reg [2:0]   s4_y;
  reg         s4_slot;
  reg [191:0] s4_depth;

  always @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always @(posedge clk) begin
    s4_y     <= s3_y;
    s4_slot  <= s3_slot;
    s4_depth <= s3_depth;
  end

  // low 16 bits of the row 0 predictions, for the packer
  reg [127:0] first_row_store0;
  reg [127:0] first_row_store1;
  reg [127:0] first_row;
  always @(*) begin
    for (x = 0; x < 8; x = x + 1) begin
      first_row[16*x +: 16] = prediction[24*x +: 16];
    end
  end

  always @(posedge clk) begin
    if (s4_valid && s4_y == 3'd0 && !s4_slot) begin
      first_row_store0 <= first_row;
    end
    if (s4_valid && s4_y == 3'd0 && s4_slot) begin
      first_row_store1 <= first_row;
    end
  end

  reg [191:0] residual_next;
  always @(*) begin
    for (x = 0; x < 8; x = x + 1) begin
      residual_next[24*x +: 24] = s4_depth[24*x +: 24] - prediction[24*x +: 24];
    end
  end

  reg         s5_valid;
  reg         s5_first;
  reg         s5_last;
  reg [191:0] s5_residual;

  always @(posedge clk) begin
    if (!rst_n) begin
      s5_valid <= 1'b0;
      s5_first <= 1'b0;
      s5_last  <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
      s5_first <= s4_valid && s4_y == 3'd0;
      s5_last  <= s4_valid && s4_y == 3'd7;
    end
  end

  always @(posedge clk) begin
    s5_residual <= residual_next;
  end

  // width class
  wire       width_valid;
  wire [4:0] depth_code;

  zsr_compress_width u_width (
    .clk         (clk),
    .rst_n       (rst_n),
    .row_valid   (s5_valid),
    .row_first   (s5_first),
    .row_last    (s5_last),
    .residuals   (s5_residual),
    .width_valid (width_valid),
    .depth_code  (depth_code)
  );

  // block header, in buffer order
  wire [15:0] header_next = {final_same ? final_stencil : 8'd0, 2'b00, !final_same, depth_code};

  reg        header_slot;
  reg [15:0] header_store0;
  reg [15:0] header_store1;
  reg        done_valid;
  reg        done_slot;

  always @(posedge clk) begin
    if (!rst_n) begin
      header_slot   <= 1'b0;
      header_store0 <= 16'd0;
      header_store1 <= 16'd0;
      done_valid    <= 1'b0;
      done_slot     <= 1'b0;
    end else begin
      done_valid <= width_valid;
      if (width_valid) begin
        header_slot <= !header_slot;
        done_slot   <= header_slot;
        if (header_slot) begin
          header_store1 <= header_next;
        end else begin
          header_store0 <= header_next;
        end
      end
    end
  end

  assign block_valid = done_valid;
  assign block_slot  = done_slot;
  assign plane0      = plane_store0;
  assign plane1      = plane_store1;
  assign first_row0  = first_row_store0;
  assign first_row1  = first_row_store1;
  assign header0     = header_store0;
  assign header1     = header_store1;

endmodule
