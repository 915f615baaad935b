--- a/rtl/lane/zsr_compressor.v
+++ b/rtl/lane/zsr_compressor.v
@@ -236,6 +236,10 @@
     .row_first   (s5_first),
     .row_last    (s5_last),
     .residuals   (s5_residual),
+    .plane_valid (row_valid && row_y == 3'd7),
+    .anchor      (anchor),
+    .slope_x     (slope_x),
+    .slope_y     (slope_y),
     .width_valid (width_valid),
     .depth_code  (depth_code)
   );
--- a/rtl/lane/zsr_compress_width.v
+++ b/rtl/lane/zsr_compress_width.v
@@ -5,6 +5,10 @@
   input  wire         row_first,
   input  wire         row_last,
   input  wire [191:0] residuals,
+  input  wire         plane_valid,
+  input  wire [23:0]  anchor,
+  input  wire [23:0]  slope_x,
+  input  wire [23:0]  slope_y,
   output wire         width_valid,
   output wire [4:0]   depth_code
 );
@@ -61,6 +65,45 @@
     end
   end
 
+  // plane range
+  // The corners bound every prediction of the block, since the plane is
+  // linear. With signed slopes they reach -7 x 2^24 to 8 x 2^24 - 15, which
+  // 28 bits hold, and a corner lies in the depth range when bits 27:24 are
+  // zero. The check is split over three stages of registers. The first two
+  // load every cycle and follow the plane two cycles late. The plane is
+  // complete from row 1 on and stays until the next block's row 0, so they
+  // hold the block's corners from row 4 on, and the result is taken at row 7.
+  reg [26:0] range_escape_reach_x;
+  reg [26:0] range_escape_reach_y;
+
+  always @(posedge clk) begin
+    range_escape_reach_x <= {slope_x[23], slope_x, 3'd0} - {{4{slope_x[23]}}, slope_x};
+    range_escape_reach_y <= {slope_y[23], slope_y, 3'd0} - {{4{slope_y[23]}}, slope_y};
+  end
+
+  wire [27:0] reach_x  = {range_escape_reach_x[26], range_escape_reach_x};
+  wire [27:0] reach_y  = {range_escape_reach_y[26], range_escape_reach_y};
+  wire [27:0] corner_y = {4'd0, anchor} + reach_y;
+
+  reg [27:0] range_escape_corner_x;
+  reg        range_escape_outside_y;
+
+  always @(posedge clk) begin
+    range_escape_corner_x  <= {4'd0, anchor} + reach_x;
+    range_escape_outside_y <= corner_y[27:24] != 4'd0;
+  end
+
+  wire [27:0] corner_xy    = range_escape_corner_x + reach_y;
+  wire        out_of_range = (range_escape_corner_x[27:24] != 4'd0) | range_escape_outside_y | (corner_xy[27:24] != 4'd0);
+
+  reg range_escape;
+
+  always @(posedge clk) begin
+    if (plane_valid) begin
+      range_escape <= out_of_range;
+    end
+  end
+
   // width class is one above the highest sign change
   reg [4:0] class_code;
   integer   bit_index;
@@ -91,7 +134,7 @@
     end else begin
       result_valid <= stage_last;
       if (stage_last) begin
-        result_code <= class_code;
+        result_code <= range_escape ? 5'd24 : class_code;
       end
     end
   end
