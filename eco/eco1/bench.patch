--- a/designs/zsr_lane.json
+++ b/designs/zsr_lane.json
@@ -43,7 +43,8 @@
       "+test=hazards",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=apb"
+      "+test=apb",
+      "+test=range_escape"
     ]
   },
   "spec": "doc/specification.rst",
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -40,6 +40,13 @@
 the last block is sent last and is still being packed when the lane reaches
 it.
 
+Tiles 73 and 74 come from ``tests/cases/make_range_escape.py``. Their planes
+leave the depth range at one corner of a block, overflowing in tile 73 and
+underflowing in tile 74, beside planes that end exactly on the range's
+limits. The script also writes their images in the base revision of the
+format (``range_escape_base_*.hex``). ``+data=FOLDER/`` reads every vector
+file below ``FOLDER`` in place of the project root.
+
 A run starts with ``rst_n`` high for two ``clk`` edges, while the tile buffer,
 the AXI memory and the raster model are held in reset and nothing is checked.
 The synchronized core reset has then risen, so the fall of ``rst_n`` clears the
@@ -146,6 +153,9 @@
                                  alone in the stream unit, the beat counts, and nine accesses back to back
 ``+test=counters``               65,537 saves that name a slot out of range, with ``SAVES_DONE`` read after
                                  255, 256, 65,535, 65,536 and 65,537 of them
+``+test=range_escape``           the header beats of tiles 73 and 74 against the base revision, which must
+                                 differ in the raw escape alone and in at least one block a tile, then a save
+                                 and an isolated reload of each
 ===============================  ==============================================================================
 
 The hazard run contains, in order: a save of entry 7 followed by a dense reload
--- a/tb/zsr_tb.sv
+++ b/tb/zsr_tb.sv
@@ -402,11 +402,12 @@
     .offer_in_reset   (offer_in_reset)
   );
 
-  // reference vectors: the model's tiles, then the send-order tiles
+  // reference vectors: the model's tiles, the send-order tiles, then the range-escape tiles
   localparam int MODEL_TILES = 69;
   localparam int UNEVEN_FIRST = 64;
   localparam int SEND_ORDER_FIRST = MODEL_TILES;
-  localparam int TILES = MODEL_TILES + 4;
+  localparam int RANGE_ESCAPE_FIRST = SEND_ORDER_FIRST + 4;
+  localparam int TILES = RANGE_ESCAPE_FIRST + 2;
 
   logic [255:0] tile_vectors [0:128*TILES-1];
   logic [255:0] image_vectors [0:129*TILES-1];
@@ -1694,7 +1695,7 @@
     $display("FIGURE release_latency_dense_cycles %0d", worst);
 
     // saves of the send-order tiles, one at a time
-    for (int t = SEND_ORDER_FIRST; t < TILES; t++) begin
+    for (int t = SEND_ORDER_FIRST; t < RANGE_ESCAPE_FIRST; t++) begin
       load_entry(t - SEND_ORDER_FIRST, t);
       void'(send(SAVE, t - SEND_ORDER_FIRST, t - SEND_ORDER_FIRST, region(24 + t - SEND_ORDER_FIRST)));
       wait_idle(3000);
@@ -2759,6 +2760,8 @@
     read_all_registers();
   endtask
 
+  `include "zsr_tb_range_escape.svh"
+
   initial begin
     int seed;
     test_name = "none";
@@ -2770,14 +2773,22 @@
     void'($value$plusargs("seed=%d", seed));
     failures = 0;
 
-    $readmemh("tb/vectors/tiles.hex", tile_vectors);
-    $readmemh("tb/vectors/images.hex", image_vectors);
-    $readmemh("tb/vectors/beats.hex", beat_vectors);
-    $readmemh("tb/vectors/lanes.hex", lane_vectors);
-    $readmemh("tests/cases/send_order_tiles.hex", tile_vectors, 128 * SEND_ORDER_FIRST);
-    $readmemh("tests/cases/send_order_images.hex", image_vectors, 129 * SEND_ORDER_FIRST);
-    $readmemh("tests/cases/send_order_beats.hex", beat_vectors, SEND_ORDER_FIRST);
-    $readmemh("tests/cases/send_order_lanes.hex", lane_vectors, SEND_ORDER_FIRST);
+    data_folder = "";
+    void'($value$plusargs("data=%s", data_folder));
+    $readmemh({data_folder, "tb/vectors/tiles.hex"}, tile_vectors, 0, 128 * SEND_ORDER_FIRST - 1);
+    $readmemh({data_folder, "tb/vectors/images.hex"}, image_vectors, 0, 129 * SEND_ORDER_FIRST - 1);
+    $readmemh({data_folder, "tb/vectors/beats.hex"}, beat_vectors, 0, SEND_ORDER_FIRST - 1);
+    $readmemh({data_folder, "tb/vectors/lanes.hex"}, lane_vectors, 0, SEND_ORDER_FIRST - 1);
+    $readmemh({data_folder, "tests/cases/send_order_tiles.hex"}, tile_vectors, 128 * SEND_ORDER_FIRST,
+              128 * RANGE_ESCAPE_FIRST - 1);
+    $readmemh({data_folder, "tests/cases/send_order_images.hex"}, image_vectors, 129 * SEND_ORDER_FIRST,
+              129 * RANGE_ESCAPE_FIRST - 1);
+    $readmemh({data_folder, "tests/cases/send_order_beats.hex"}, beat_vectors, SEND_ORDER_FIRST, RANGE_ESCAPE_FIRST - 1);
+    $readmemh({data_folder, "tests/cases/send_order_lanes.hex"}, lane_vectors, SEND_ORDER_FIRST, RANGE_ESCAPE_FIRST - 1);
+    $readmemh({data_folder, "tests/cases/range_escape_tiles.hex"}, tile_vectors, 128 * RANGE_ESCAPE_FIRST);
+    $readmemh({data_folder, "tests/cases/range_escape_images.hex"}, image_vectors, 129 * RANGE_ESCAPE_FIRST);
+    $readmemh({data_folder, "tests/cases/range_escape_beats.hex"}, beat_vectors, RANGE_ESCAPE_FIRST);
+    $readmemh({data_folder, "tests/cases/range_escape_lanes.hex"}, lane_vectors, RANGE_ESCAPE_FIRST);
     for (int t = 0; t < TILES; t++) begin
       int sum;
       sum = 0;
@@ -2801,6 +2812,7 @@
       "random":     test_random(seed);
       "apb":        test_apb();
       "counters":   test_counters();
+      "range_escape": test_range_escape();
       default:      fail($sformatf("unknown test %s", test_name));
     endcase
     wait_idle(20000);
--- /dev/null
+++ b/tb/zsr_tb_range_escape.svh
@@ -0,0 +1,43 @@
+  // Tiles 73 and 74 hold planes that leave the depth range at one corner
+  // of their blocks. The second revision codes those blocks raw where the
+  // base revision coded planes, so their header beats must differ in
+  // exactly those depth codes before the tiles are saved and reloaded.
+  string        data_folder;
+  logic [255:0] base_image_vectors [0:129*2-1];
+  logic [15:0]  base_beat_vectors [0:1];
+
+  task automatic test_range_escape();
+    command_record rec;
+    $readmemh({data_folder, "tests/cases/range_escape_base_images.hex"}, base_image_vectors);
+    $readmemh({data_folder, "tests/cases/range_escape_base_beats.hex"}, base_beat_vectors);
+
+    for (int t = RANGE_ESCAPE_FIRST; t < TILES; t++) begin
+      int escaped;
+      escaped = 0;
+      for (int field = 0; field < 16; field++) begin
+        logic [15:0] header;
+        logic [15:0] base_header;
+        header = image_vectors[129 * t][16 * field +: 16];
+        base_header = base_image_vectors[129 * (t - RANGE_ESCAPE_FIRST)][16 * field +: 16];
+        if (header == base_header)
+          continue;
+        if (header[4:0] == 5'd24 && base_header[4:0] <= 5'd16 && header[15:5] == base_header[15:5])
+          escaped++;
+        else
+          fail($sformatf("tile %0d block header %0d is %h, %h in the base revision", t, field, header, base_header));
+      end
+      $display("tile %0d: %0d blocks raw that the base revision codes as planes, %0d beats against %0d",
+               t, escaped, tile_beats(t), base_beat_vectors[t - RANGE_ESCAPE_FIRST]);
+      if (escaped == 0)
+        fail($sformatf("tile %0d is coded alike in both revisions", t));
+
+      load_entry(t - RANGE_ESCAPE_FIRST, t);
+      rec = send(SAVE, t - RANGE_ESCAPE_FIRST, t - RANGE_ESCAPE_FIRST, region(t));
+      wait_done(rec, 3000);
+    end
+
+    for (int t = RANGE_ESCAPE_FIRST; t < TILES; t++) begin
+      rec = send(RELOAD, t - RANGE_ESCAPE_FIRST + 2, t - RANGE_ESCAPE_FIRST + 8, region(t));
+      wait_done(rec, 5000);
+    end
+  endtask
--- /dev/null
+++ b/tests/cases/make_range_escape.py
@@ -0,0 +1,103 @@
+#!/usr/bin/env python3
+"""Writes the range-escape tiles of the top-level testbench into tests/cases/.
+
+Tile 73 holds planes that overflow the depth range and tile 74 planes that
+underflow it, each at one corner of the block, beside planes that end
+exactly on the range's limits. Both tiles are written in the second
+revision of the format and, as range_escape_base_*.hex, in the base one.
+"""
+
+import os
+import random
+import sys
+
+HERE = os.path.dirname(os.path.abspath(__file__))
+sys.path.insert(0, os.path.join(HERE, os.pardir, os.pardir, "model"))
+
+import make_vectors as vectors
+import zsr_format as fmt
+
+SEED = 20262
+TOP = fmt.DEPTH_MASK
+STEEPEST = (1 << 23) - 1
+
+# (anchor, slope_x, slope_y, leaves the range), four blocks a quadrant
+OVERFLOW = [
+    [(TOP - 13, 1, 1, True), (TOP - 14, 1, 1, False), (TOP + 1 - 7000, 1000, -1000, True), (TOP - 7000, 1000, -1000, False)],
+    [(TOP + 1 - 21, -5, 3, True), (TOP - 21, -5, 3, False), (TOP - 7 * 40000 - 7 * 90000, 40000, 90000, False),
+     (TOP - 7 * 40000 - 7 * 90000 + 1, 40000, 90000, True)],
+    [(0x000100, STEEPEST, 0, True), (0x800000, 0, STEEPEST, True), (0x400000, 0x080000, 0x040000, False),
+     (0x400000, 0x080000, 0x140000, True)],
+    [(TOP - 700, 50, 50, False), (TOP - 699, 50, 50, True), (TOP - 700, 50, 51, True), (0x123456, 0, 0, False)],
+]
+
+UNDERFLOW = [
+    [(13, -1, -1, True), (14, -1, -1, False), (6999, -1000, 1000, True), (7000, -1000, 1000, False)],
+    [(20, 5, -3, True), (21, 5, -3, False), (7 * 40000 + 7 * 90000, -40000, -90000, False),
+     (7 * 40000 + 7 * 90000 - 1, -40000, -90000, True)],
+    [(TOP - 0x000100, -STEEPEST - 1, 0, True), (0x7FFFFF, 0, -STEEPEST - 1, True), (0xC00000, -0x080000, -0x040000, False),
+     (0xC00000, -0x080000, -0x140000, True)],
+    [(700, -50, -50, False), (699, -50, -50, True), (700, -50, -51, True), (0xEDCBA9, 0, 0, False)],
+]
+
+
+def range_tile(rng, planes):
+    tile = []
+    for q, quadrant_planes in enumerate(planes):
+        quadrant = []
+        for k, (anchor, slope_x, slope_y, leaves) in enumerate(quadrant_planes):
+            block = vectors.make_block(rng, (q + 2 * k) % 5, k == 3, (anchor, slope_x, slope_y))
+            assert fmt.prediction_leaves_range(block) == leaves, (q, k)
+            quadrant.append(block)
+        tile.append(quadrant)
+    return tile
+
+
+def images(tiles, revision):
+    fmt.RANGE_ESCAPE = revision
+    result = [fmt.encode_tile(tile) for tile in tiles]
+    for tile, image in zip(tiles, result):
+        assert fmt.decode_tile(image) == tile
+    fmt.RANGE_ESCAPE = True
+    return result
+
+
+def main():
+    rng = random.Random(SEED)
+    tiles = [range_tile(rng, OVERFLOW), range_tile(rng, UNDERFLOW)]
+    second = images(tiles, True)
+    base = images(tiles, False)
+    for tile, image, old in zip(tiles, second, base):
+        for q in range(4):
+            for k in range(4):
+                code = fmt.split_header_beat(image[0])[q][k] & 0x1F
+                old_code = fmt.split_header_beat(old[0])[q][k] & 0x1F
+                if fmt.prediction_leaves_range(tile[q][k]):
+                    assert code == fmt.RAW_CODE and old_code != fmt.RAW_CODE, (q, k)
+                else:
+                    assert code == old_code, (q, k)
+
+    folder = sys.argv[1] if len(sys.argv) > 1 else HERE
+    os.makedirs(folder, exist_ok=True)
+
+    def write(name, lines):
+        with open(os.path.join(folder, name), "w") as handle:
+            handle.write("// written by tests/cases/make_range_escape.py\n")
+            handle.write("\n".join(lines) + "\n")
+
+    def write_images(prefix, coded):
+        write(prefix + "_images.hex", [vectors.hex_line(image[j] if j < len(image) else 0, 64)
+                                       for image in coded for j in range(129)])
+        write(prefix + "_beats.hex", [vectors.hex_line(len(image), 4) for image in coded])
+        write(prefix + "_lanes.hex", ["".join(vectors.hex_line(n, 2) for n in reversed(fmt.image_lane_counts(image)))
+                                      for image in coded])
+
+    write("range_escape_tiles.hex", [vectors.hex_line(beat, 64) for tile in tiles
+                                     for quadrant in tile for beat in fmt.quadrant_beats(quadrant)])
+    write_images("range_escape", second)
+    write_images("range_escape_base", base)
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
