--- /dev/null
+++ b/rtl/stream/zsr_raw_blocks.v
@@ -0,0 +1,59 @@
+module zsr_raw_blocks (
+  input  wire         clk,
+  input  wire         rst_n,
+  input  wire         save_push,
+  input  wire [3:0]   saves_in_unit,
+  input  wire [2:0]   setup_count,
+  // verilator lint_off UNUSEDSIGNAL
+  // only the depth codes of the headers are read
+  input  wire [255:0] setup_headers,
+  // verilator lint_on UNUSEDSIGNAL
+  output wire [15:0]  count
+);
+
+  // a save that finds no other save in the unit starts a new run
+  wire run_start = save_push & (saves_in_unit == 4'd0);
+
+  // depth raw escapes among the tile's sixteen block headers, read from
+  // depth_code as the tile's length is (17 to 31)
+  reg [4:0] raw_in_tile;
+  integer k;
+
+  always @(*) begin
+    raw_in_tile = 5'd0;
+    for (k = 0; k < 16; k = k + 1)
+      raw_in_tile = raw_in_tile + {4'd0, setup_headers[16*k +: 5] > 5'd16};
+  end
+
+  // The tile in setup is new in the cycle in which setup_count differs from
+  // its copy. Its count is registered first, because the headers sit across
+  // the save engine, far from the register block, and added a cycle later.
+  reg [2:0]  counted;
+  reg        tile_valid;
+  reg [4:0]  tile_raw;
+  reg [15:0] total;
+
+  wire        new_tile = setup_count != counted;
+  wire [15:0] start = run_start ? 16'd0 : total;
+  wire [4:0]  added = tile_valid ? tile_raw : 5'd0;
+  wire [16:0] sum = {1'b0, start} + {12'd0, added};
+
+  assign count = total;
+
+  always @(posedge clk) begin
+    tile_raw <= raw_in_tile;
+  end
+
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      counted <= 3'd0;
+      tile_valid <= 1'b0;
+      total <= 16'd0;
+    end else begin
+      counted <= setup_count;
+      tile_valid <= new_tile;
+      total <= sum[16] ? 16'hffff : sum[15:0];
+    end
+  end
+
+endmodule
--- a/rtl/stream/zsr_stream.v
+++ b/rtl/stream/zsr_stream.v
@@ -174,6 +174,8 @@
   wire       save_done;
   wire       save_error;
   wire [7:0] save_beats;
+  wire [2:0] setup_count;
+  wire [255:0] setup_headers;
 
   zsr_stream_save u_save (
     .clk            (clk),
@@ -202,7 +204,9 @@
     .axi_bresp      (axi_bresp),
     .done_fire      (save_done),
     .done_error     (save_error),
-    .done_beats     (save_beats)
+    .done_beats     (save_beats),
+    .setup_count    (setup_count),
+    .setup_headers  (setup_headers)
   );
 
   // reload engine
@@ -281,7 +285,10 @@
     .save_done       (save_done),
     .save_beats      (save_beats),
     .reload_done     (reload_done),
-    .reload_beats    (reload_beats)
+    .reload_beats    (reload_beats),
+    .save_push       (save_push),
+    .setup_count     (setup_count),
+    .setup_headers   (setup_headers)
   );
 
 endmodule
--- a/rtl/stream/zsr_stream_regs.v
+++ b/rtl/stream/zsr_stream_regs.v
@@ -9,7 +9,10 @@
   input  wire        save_done,
   input  wire [7:0]  save_beats,
   input  wire        reload_done,
-  input  wire [7:0]  reload_beats
+  input  wire [7:0]  reload_beats,
+  input  wire        save_push,
+  input  wire [2:0]  setup_count,
+  input  wire [255:0] setup_headers
 );
 
   reg [5:0]  addr;
@@ -31,6 +34,19 @@
     end
   end
 
+  // raw-escape blocks of the current save run
+  wire [15:0] raw_blocks;
+
+  zsr_raw_blocks u_raw_blocks (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .save_push     (save_push),
+    .saves_in_unit (saves_in_unit),
+    .setup_count   (setup_count),
+    .setup_headers (setup_headers),
+    .count         (raw_blocks)
+  );
+
   // read mux, word address from 0x100
   always @(posedge clk) begin
     if (!rst_n) begin
@@ -42,6 +58,7 @@
         6'd0: read_data <= {16'd0, rob_entries, 1'b0, reloads_in_unit, saves_in_unit};
         6'd1: read_data <= {24'd0, last_save_beats};
         6'd2: read_data <= {24'd0, last_reload_beats};
+        6'd3: read_data <= {16'd0, raw_blocks};
         default: read_data <= 32'd0;
       endcase
     end
--- a/rtl/stream/zsr_stream_save.v
+++ b/rtl/stream/zsr_stream_save.v
@@ -25,7 +25,9 @@
   input  wire [1:0]    axi_bresp,
   output wire          done_fire,
   output wire          done_error,
-  output wire [7:0]    done_beats
+  output wire [7:0]    done_beats,
+  output wire [2:0]    setup_count,
+  output wire [255:0]  setup_headers
 );
 
   // save places
@@ -116,6 +118,9 @@
     end
   end
 
+  assign setup_count = setup_pointer[2:0];
+  assign setup_headers = stage_header;
+
   // setup, second stage: beats per lane, tile length and burst count
   wire [23:0] stage_lane_beats;
   wire [3:0]  stage_odd;
