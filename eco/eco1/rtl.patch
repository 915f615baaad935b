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
@@ -61,6 +65,27 @@
     end
   end
 
+  // plane range
+  // The corners bound every prediction of the block, since the plane is
+  // linear. With signed slopes they reach -7 x 2^24 to 8 x 2^24 - 15, which
+  // 28 bits hold, and a corner lies in the depth range when bits 27:24 are
+  // zero. The plane is complete from row 1 on and is taken at row 7, when
+  // the next block cannot have changed it yet.
+  wire [27:0] reach_x   = {{4{slope_x[23]}}, slope_x} * 28'd7;
+  wire [27:0] reach_y   = {{4{slope_y[23]}}, slope_y} * 28'd7;
+  wire [27:0] corner_x  = {4'd0, anchor} + reach_x;
+  wire [27:0] corner_y  = {4'd0, anchor} + reach_y;
+  wire [27:0] corner_xy = corner_x + reach_y;
+  wire        out_of_range = (corner_x[27:24] != 4'd0) | (corner_y[27:24] != 4'd0) | (corner_xy[27:24] != 4'd0);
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
@@ -91,7 +116,7 @@
     end else begin
       result_valid <= stage_last;
       if (stage_last) begin
-        result_code <= class_code;
+        result_code <= range_escape ? 5'd24 : class_code;
       end
     end
   end
