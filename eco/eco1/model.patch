--- a/model/zsr_format.py
+++ b/model/zsr_format.py
@@ -14,6 +14,9 @@
 BEAT_BYTES = 32
 BURST_BOUNDARY = 512
 PLANE_BITS = 72
+# The second revision of the format codes a block raw when its plane leaves
+# the depth range. Cleared, it gives the base revision.
+RANGE_ESCAPE = True
 
 
 def depth_of(sample):
@@ -89,6 +92,8 @@
 
 def block_header(block):
     width = width_class(residuals(block))
+    if RANGE_ESCAPE and prediction_leaves_range(block):
+        width = None
     stencils = [stencil_of(s) for s in block]
     stencil_raw = any(s != stencils[0] for s in stencils)
     return encode_header(RAW_CODE if width is None else width, stencil_raw, stencils[0])
--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -78,7 +78,7 @@
         block[63] ^= 1 << 24
 
     header = fmt.block_header(block)
-    code = fmt.RAW_CODE if width == RAW else width
+    code = fmt.RAW_CODE if width == RAW or (fmt.RANGE_ESCAPE and fmt.prediction_leaves_range(block)) else width
     assert header & 0x3F == code | (int(stencil_raw) << 5), (width, stencil_raw, hex(header))
     return block
 
@@ -355,8 +355,12 @@
 
 def main():
     global OUTPUT
-    if len(sys.argv) > 1:
-        OUTPUT = sys.argv[1]
+    arguments = sys.argv[1:]
+    if "--base-revision" in arguments:
+        arguments.remove("--base-revision")
+        fmt.RANGE_ESCAPE = False
+    if arguments:
+        OUTPUT = arguments[0]
     tiles = all_tiles()
     images = [fmt.encode_tile(tile) for tile in tiles]
 
@@ -380,10 +384,14 @@
     table.append(table[0])
 
     wrapping = [i for i, tile in enumerate(tiles)
-                if any(fmt.block_header(b) & 0x1F != fmt.RAW_CODE and fmt.prediction_leaves_range(b)
+                if any(fmt.prediction_leaves_range(b) and (fmt.RANGE_ESCAPE or fmt.block_header(b) & 0x1F != fmt.RAW_CODE)
                        for quadrant in tile for b in quadrant)]
+    if fmt.RANGE_ESCAPE:
+        revision = "the second revision, which codes such blocks raw"
+    else:
+        revision = "the base revision, which codes such planes"
     note = ("Tiles %s hold a block whose plane prediction leaves the 24-bit range. Their "
-            "images are those of the base revision, which codes such planes." % ", ".join(str(i) for i in wrapping))
+            "images are those of %s." % (", ".join(str(i) for i in wrapping), revision))
     with open(os.path.join(OUTPUT, "README.rst"), "w") as handle:
         handle.write(README.format(seed=SEED, tiles=TILES, uneven_seed=UNEVEN_SEED, table="\n".join(table),
                                    wrapping=textwrap.fill(note, 79)))
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -75,7 +75,17 @@
             assert 1 <= plane <= raw <= 16
 
 
-def test_wrapping_plane_is_coded():
+def test_wrapping_plane_is_raw():
+    rng = random.Random(3)
+    for _ in range(50):
+        block = vectors.wrapping_block(rng, rng.randint(0, 16), rng.random() < 0.5)
+        header, words = fmt.encode_block(block)
+        assert header & 0x1F == fmt.RAW_CODE
+        assert fmt.decode_block(header, words) == block
+
+
+def test_base_revision_codes_wrapping_plane(monkeypatch):
+    monkeypatch.setattr(fmt, "RANGE_ESCAPE", False)
     rng = random.Random(3)
     for _ in range(50):
         block = vectors.wrapping_block(rng, rng.randint(0, 16), rng.random() < 0.5)
@@ -84,6 +94,34 @@
         assert fmt.decode_block(header, words) == block
 
 
+# corners one inside and one beyond each limit, and slopes whose corners
+# wrap back into the range modulo 2^24
+@pytest.mark.parametrize("anchor, slope_x, slope_y, raw", [
+    (fmt.DEPTH_MASK - 14, 1, 1, False),
+    (fmt.DEPTH_MASK - 13, 1, 1, True),
+    (fmt.DEPTH_MASK - 7000, 1000, -1000, False),
+    (fmt.DEPTH_MASK - 6999, 1000, -1000, True),
+    (fmt.DEPTH_MASK - 21, -5, 3, False),
+    (fmt.DEPTH_MASK - 20, -5, 3, True),
+    (14, -1, -1, False),
+    (13, -1, -1, True),
+    (7000, -1000, 1000, False),
+    (6999, -1000, 1000, True),
+    (21, 5, -3, False),
+    (20, 5, -3, True),
+    (0x000100, (1 << 23) - 1, 0, True),
+    (0xFFFEFF, -(1 << 23), 0, True),
+    (0x7FFFFF, 0, -(1 << 23), True),
+    (0x800000, 0x124924, -0x124924, False),
+])
+def test_range_escape_at_corners(anchor, slope_x, slope_y, raw):
+    block = vectors.make_block(random.Random(anchor), 0, False, (anchor, slope_x, slope_y))
+    assert fmt.prediction_leaves_range(block) == raw
+    header, words = fmt.encode_block(block)
+    assert (header & 0x1F == fmt.RAW_CODE) == raw
+    assert fmt.decode_block(header, words) == block
+
+
 def test_header_fields():
     block = [fmt.make_sample(0x123456, 0xA5)] * 64
     header, words = fmt.encode_block(block)
@@ -282,8 +320,11 @@
     for i in (3, 11):
         assert 32 in counts[i]
     assert sum(1 for i in range(16) if max(counts[i]) - min(counts[i]) >= 4) >= 12
+    # the second revision codes the wrapping planes of tiles 19 and 23 raw
     for i in range(16, 24):
-        assert len(images[i]) == 9
+        wrapping = any(fmt.prediction_leaves_range(block) for quadrant in tiles[i] for block in quadrant)
+        assert wrapping == (i in (19, 23))
+        assert (len(images[i]) == 9) != wrapping
     for i in range(24, 32):
         assert 32 <= len(images[i]) <= 64
     assert counts[24] == [13, 13, 13, 13]
