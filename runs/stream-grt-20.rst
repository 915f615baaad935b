stream-grt-20: port buffers beside their pins, and the unit 11 band periods high
================================================================================

Three trials of the stream unit ran to global routing, ``stream-grt-17`` and
``stream-grt-19`` in the main build folder and ``stream-grt-20`` in a second
worktree of the same content, each from synthesis, with placement on four
threads and the clock tree and global routing on seven.

Port buffers far from their pins
--------------------------------

``stream-grt-17`` made the die 11 band periods high at the starting
utilization alone, 383.99 x 59.4 um. Placement gave -177.0 ps on the AXI
write data outputs, and global routing stood at 378 overflowed crossings
after 15 iterations, in two columns at x 180 to 220 um and 260 to 280 um.
The nets there were the unit's own ports (``axi_wdata``, ``l2_sv_data``,
``l2_rl_data``). The port buffers that ORFS inserts ahead of global
placement had been left far from their pins::

    axi_wdata[187] pin 259.968 59.208
       output1379 BUFx2_ASAP7_75t_L Y 12.096 46.17
    l2_rl_data[5] pin 241.632 0.0
       output1918 BUFx2_ASAP7_75t_L Y 122.688 1.62

The register behind ``axi_wdata[187]`` stood at its pin (x 260 um), as do
all 2,109 port registers during global placement, so each such buffer put
about 500 um of wire across the unit. The buffers are inserted after the
port registers are placed, and the density of those held registers pushes
them out: after global placement the distance of a port buffer from its
pin spread evenly up to 200 um, and about a third of them lay 175 to
200 um away, in the lane as well as in the stream unit.

``flow/zsr_stream/post_global_place.tcl`` now puts each of the 1,858 port
buffers back beside its pin before the port registers are released, and
detailed placement spreads them.

Ten and eleven periods
----------------------

``stream-grt-19`` ran the outline of ``stream-grt-E1`` (423.74 x 54.0 um,
50.0%) with the buffers moved. Placement setup went from -62.1 ps to
+16.1 ps, and global routing from 1,157 overflowed crossings after five
iterations to 480, but it ended at 214 and stopped (GRT-0116), all in one
column over the west pair of reorder-buffer macros (x 270 to 290 um) from
the south edge to the north edge, on the 256-bit beat on its way west to
the distributors::

    M4              576982        338008           58.58%             2 /  0 / 120
    M6              225940        130408           57.72%             2 /  0 / 79
    Total          2623555       1253031           47.76%             6 /  2 / 236

``stream-grt-20`` made the die 11 band periods high, with 5.4 um more rows
below the macros. At the starting utilization alone the die would be 384 um
wide, and the links of lanes 0 and 3 would enter it over lanes 1 and 2, so
its core is held to at least 405.4 um (``ZSR_MIN_CORE_WIDTH``): the die
then spans one lane pitch plus one lane, 207.8 + 199.7 um, and its west and
east edges stand in the channels beside lanes 0 and 3. The die is
407.59 x 59.4 um (24,211 um2, within the goal of 24,600 um2) at a starting
utilization of 47.1% against the plan's 50%. Placement gave +21.8 ps, and
global routing converged::

    M4              613810        340118           55.41%             0 /  0 /  0
    M6              237204        140580           59.27%             0 /  0 /  0
    Total          2792448       1180414           42.27%             0 /  0 /  0

Repair after global routing met setup (+0.04 ps) but not hold: the AXI
inputs into the AR slice miss by up to -73.1 ps at the fast corner, with the
flow's 12 ps margin (design-review finding S3). A path report on the
placement parasitics shows the unit's 60 ps of early arrival at those
inputs, a capture clock 20 ps after the reference register and 42 ps of
data path, against setup slack of 51.9 ps at the slow corner on the same
pin::

    -60.0   84.8 v input external delay
     13.3   98.5 v input291/Y (BUFx2_ASAP7_75t_L)
      8.0  106.5 ^ _105664_/Y (NOR2x2_ASAP7_75t_R)
      6.3  112.8 v _105754_/Y (AOI21x1_ASAP7_75t_R)
            -65.2   slack (VIOLATED)

Hold repair cannot add 65 ps there without breaking setup, so the budget
itself has to come down, as the review finding asks: it is to be taken from
the top's built clock tree once the top runs on this unit's routed views.

=====================  ===============  ===============  ===============  ===============
figure                 stream-grt-E1    stream-grt-17    stream-grt-19    stream-grt-20
=====================  ===============  ===============  ===============  ===============
die (um)               423.74 x 54.0    383.99 x 59.4    423.74 x 54.0    407.59 x 59.4
starting utilization   50.0%            50.0%            50.0%            47.1%
port buffers moved     no               no               yes              yes
placement WNS (ps)     -62.1            -177.0           +16.1            +21.8
overflow, 5 iter.      1,157            1,144            480              32
overflow, end          770              (stopped)        214              0
=====================  ===============  ===============  ===============  ===============

The 47.1% starting utilization is below the plan's 50% for the stream unit
and stays listed. The top's derived die becomes 823.07 x 216.0 um
(177,782 um2, 3.81:1). The placed unit is
``runs/pictures/zsr_stream_placed_20.png``. The lane's port buffers lay up
to 100 um from their pins after its global placement too; the lane is signed off as built and was not
changed.
