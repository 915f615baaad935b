top-route-11: the top's clock routes round the stream unit
==========================================================

``make top-final`` at ``02a9ab4``, on the same views as ``top-route-10``
(the partitions' main routes), to judge the clock step's changes before
the partitions' final views exist. It is not the top of the final
partitions.

Cause
-----

Arrivals at SS on the routed ``top-route-10`` against the same database
with estimated parasitics (``set_wire_rc -clock -layer M5``), stage by
stage along the stream unit's clock route::

    pin                              routed   estimated   estimated - routed
    delaybuf_0_clk/Y                  160.4     211.6        51.2
    clkbuf_route_u_stream_1/Y         162.1     213.7        51.6
    clkbuf_route_u_stream_2/Y         191.9     246.4        54.5
    clkbuf_route_u_stream_3/Y         264.5     295.6        31.1
    clkbuf_route_u_stream_4/Y         293.0     325.2        32.2
    u_stream/clk                      325.8     359.6        33.8
    u_lane0/clk                       390.8     474.0        83.2
    top registers' mean               704.7     789.8        85.1

Everywhere else the estimate is 51 to 85 ps long; from route buffer 2 to
route buffer 3 it is 23.4 ps short. Buffer 2 stood at (297.5, 149.9) um,
south of the stream unit, and buffer 3 at (268.2, 211.7) um, north of it:
they were placed on the straight line from the tap to the pin on the
unit's north edge, and the wire between them runs round the unit's west
edge. ``02a9ab4`` gives such a route corners beside the nearer side of
the partition in its way (188.1 um with 2 corners for the stream unit).

Result
------

The clock step's balance on estimates::

    post_cts: u_stream tapped from delaynet_0_clk at 326.84 149.44 (227.2 ps), 188.1 um with 2 corners cut by 4 buffers, 9.6 ps estimated short of the top's mean
    post_cts: u_lane1 came 41.2 ps late and moved up to clknet_0_clk_regs
    post_cts: u_stream came 18.3 ps late and moved up to net4623
    post_cts: after balance: top registers 787.6 ps, u_lane0 784.9, u_lane1 799.2, u_lane2 786.2, u_lane3 798.0, u_stream 780.8

Detailed routing took 22.3 min at 14.7 GB. ``make early-arrival`` on the
routed top (lane ``lane-eco-13``, stream unit ``stream-route-23``)::

    SS u_lane0: registers at 703.8 ps (pin 414.8 + inside 289.0), top's 704.0 ps, inputs early by -0.2 ps
    SS u_lane1: registers at 741.8 ps (pin 452.8 + inside 289.0), top's 704.0 ps, inputs early by 37.8 ps
    SS u_lane2: registers at 716.1 ps (pin 427.1 + inside 289.0), top's 704.0 ps, inputs early by 12.1 ps
    SS u_lane3: registers at 704.6 ps (pin 415.6 + inside 289.0), top's 704.0 ps, inputs early by 0.6 ps
    SS u_stream: registers at 716.6 ps (pin 292.3 + inside 424.3), top's 704.0 ps, inputs early by 12.6 ps
    early-arrival: FAIL SS 37.8 ps, TT 17.2 ps, FF -15.0 ps; SS u_lane1 inputs 37.8 ps early against a hold budget of 30.0 ps; SS u_lane1 37.8 ps late against a clock margin of 30.0 ps; SS u_stream 12.6 ps late against a clock margin of 0.0 ps

The stream unit came from 45.4 to 12.6 ps late at SS (10.6 at TT, 9.7 at
FF) and the lanes 0, 2 and 3 within 12.1 ps of the top's mean. Lane 1
came 37.8 ps late: the clock step moved its route up one node, which the
estimates put at 41.2 ps earlier, but left the route's first buffer beside
the old tap, so that the new wire hangs on the register tree's root net.
The same move of the stream unit's route in the ECO stage's trial
(``top-eco-2``) gained 3.7 ps of its 33. The next change moves that
buffer beside the new node's driver. The stream unit's clock margin of 0
fails at any skew; its figure is listed.

The routed top is ``pictures/zsr_top_routed_11.png``.

top-route-12
------------

``make top-final`` at ``9a37ab6``, which moves a route's first buffer beside
the driver of the node that the route moves up to, on the same views.
``make early-arrival`` on the routed top::

    SS u_lane1: registers at 746.8 ps (pin 457.8 + inside 289.0), top's 704.2 ps, inputs early by 42.6 ps
    SS u_stream: registers at 714.9 ps (pin 290.6 + inside 424.3), top's 704.2 ps, inputs early by 10.7 ps
    early-arrival: FAIL SS 42.6 ps, TT 21.1 ps, FF -14.6 ps; ...

Lane 1 came 42.6 ps late (37.8 in top-route-11), the stream unit 10.7 ps
(12.6), lanes 0, 2 and 3 as before. The clock step's own estimate after the
balance put lane 1 19.1 ps late and, before the move, 41.2 ps late from a
tap that its model had put 1.9 ps short, so the error lies in the model of
lane 1's route from the register tree's nets, not in where the wire hangs.
The move of the first buffer is taken back in the next commit, and lane 1's
lateness stays open with the top.

Lane 1's route, estimated against routed
----------------------------------------

The same comparison on ``top-route-12`` (arrivals at SS, the mean of
early and late)::

    pin                              routed   estimated   estimated - routed
    delaybuf_0_clk/Y                  161.0     210.5        49.5
    delaybuf_5_clk/Y                  275.8     327.0        51.2
    clkbuf_regs_0_clk/Y               365.8     417.9        52.1
    clkbuf_0_clk_regs/Y               391.0     444.2        53.2
    clkbuf_route_u_lane1_1/Y          418.4     474.5        56.1
    u_lane1/clk                       457.8     517.8        60.0
    u_lane0/clk                       414.8     495.9        81.1
    top registers' mean               704.2     788.3        84.1

The estimate is long by about 50 ps down the delay chain and the register
tree's root, and by 84 ps at the top's registers, so the tree's lower
levels carry about 31 ps of it. Lane 0's route of five repeaters from the
delay chain gathers as much as the tree (81.1 ps); lane 1's short route
from the root gathers 60.0, and the stream unit's four repeaters round the
unit 33.8 in ``top-route-10``. A route that leaves the tree high therefore
comes late by up to 30 ps against a balance on estimates. This is not yet
mended: the clock step would need its estimate corrected by where a
route leaves the tree, or the balance made on routed delays with the
route's buffers placed anew.
