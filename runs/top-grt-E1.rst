top-grt-E1: the top on the 10-period stream unit, to global routing
===================================================================

The top of ``78dd918`` (with the command path of ``dcabc31``) ran from
synthesis to global routing in a scratch folder, on the rebuilt lane's
final views and on views of the stream unit's clock-tree database of
``stream-grt-E1`` (423.74 x 54 um), one corner a session. A clock-tree
view of a partition differs from its routed one in latency (about 40 ps
in earlier runs), so timing here is an estimate, and hold at the
partition pins most of all.

The derived die is 823.07 x 210.6 um (3.91:1, 173,338 um2) with a core of
823.07 x 199.8 um. Placement held 15,996 cells at setup +106.6 ps. The
clock tree step inserted 1,103 hold buffers, and global routing ended with
no overflow and 282,868 um of wire (``runs/pictures/zsr_top_placed_E1.png``
is the placement)::

    Total          6723899        429578            6.39%             0 /  0 /  0

Repair after global routing left setup at +0.8 ps (two endpoints in the
command queue's address register) and hold at -62.7 ps on the stream
unit's AXI input pins, which the top does not buffer::

       4* | ... |    0.789 | ... | u_cmd_queue.in_addr\[3\]$_DFFE_PP_/D
       40 | ... | -62.691 | -220.796 | u_stream/axi_wready

That is the AXI-input hold of design-review finding S3, now on the new
outline and against clock-tree views. Not run: detailed routing, the
routed views, extraction and sign-off.
