--- a/tb/README.rst
+++ b/tb/README.rst
@@ -127,7 +127,8 @@
 ``+test=orders +part=together``  48 saves and 48 reloads together at every order and once more with B
                                  responses after 43 cycles, printing the worst case's
                                  ``save_cycles_per_tile_concurrent`` and ``reload_cycles_per_tile_concurrent``
-``+test=dense``                  saves of tiles 16 to 23 and their isolated reloads, printing
+``+test=dense``                  the range-escape sequence of ``+test=range_escape``, then saves of tiles
+                                 16 to 23 and their isolated reloads, printing
                                  ``release_latency_dense_cycles``, then isolated saves of tiles 69 to 72
 ``+test=reset_core``             ``rst_n`` alone in mid-save and in mid-reload, with events offered and APB
                                  accesses during the reset, a command and an access in the first cycle after
@@ -151,7 +152,8 @@
                                  4 and 8 raw-escape blocks and of two more tiles, polled while they run, a
                                  write, a reload, ``presetn`` alone and ``rst_n`` in mid-run, each with a read
                                  in the first cycle after it
-``+test=apb``                    every register read and written, read-only writes, unmapped and unaligned
+``+test=apb``                    the ``RAW_BLOCKS`` sequence of ``+test=raw_blocks``, then every register read
+                                 and written, read-only writes, unmapped and unaligned
                                  addresses, ``SLOT_SELECT`` and ``SLOT_STATUS`` against the counts, ``STATUS``
                                  and ``STREAM_STATUS`` with commands queued and in flight, five reloads each
                                  alone in the stream unit, the beat counts, and nine accesses back to back
@@ -162,6 +164,12 @@
                                  and an isolated reload of each
 ===============================  ==============================================================================
 
+The top's design file for the second revision lists neither ``+test=range_escape``
+nor ``+test=raw_blocks``, because the top's bench holds at most twelve runs.
+Their sequences run first in ``+test=dense`` and ``+test=apb`` there, so that a
+revision without either ECO fails with the sequence's own message, and they
+stay runs of their own in the lane's and the stream unit's ECO benches.
+
 The hazard run contains, in order: a save of entry 7 followed by a dense reload
 into entry 7 while tile-buffer reads are slow; a reload into entry 9 with slow
 reads followed by a save of entry 9; a reload from an address
--- a/tb/zsr_tb.sv
+++ b/tb/zsr_tb.sv
@@ -1679,6 +1679,10 @@
   task automatic test_dense();
     command_record rec;
     int worst;
+
+    // range-escape tiles
+    test_range_escape();
+
     for (int t = 16; t < 24; t++) begin
       load_entry(t - 16, t);
       void'(send(SAVE, t - 16, t - 16, region(t)));
@@ -2601,6 +2605,9 @@
     logic [31:0] chain_value [9];
     int chained;
 
+    // raw-escape block count
+    test_raw_blocks();
+
     expect_register(REG_ID, ID_VALUE, "ID");
     read_all_registers();
 
