top-grt-23 to -26: the partitions' clock routes start in the register tree
==========================================================================

The top of ``f819aac`` with the changed clock hook (``flow/zsr_top/post_cts.tcl``)
ran to global routing four times in a scratch folder, on views of the
lane's final database and of the stream unit after ``stream-eco-22``. The
views now carry each partition's mean register arrival from its clock pin
beside them (``zsr_lane_slow.clock`` and so on, 268.3 ps for the lane and
403.1 ps for the stream unit at SS, without the clock port's driving cell).
``make early-arrival`` was widened to every partition: it compares each
partition's register arrival (the top's arrival at its pin plus its own
mean) with the mean of the top's registers at SS, TT and FF, against the
partition's input and output hold budgets at every corner and the setup
margin between its budgets and the top's at SS. All figures are from the
clock-tree database with placement parasitics and the partitions' own
routed databases, so they are estimates.

Cause
-----

In ``top-grt-21`` the tree builder drove the five pins from a macro tree
of its own, rooted in the middle of the die 400 um from the clock port.
The stream unit's pin came last, and the old balance padded every other
pin and the top's delay chain up to it, so the unit's registers were
clocked 88.5 ps after the top's at SS and 60.9 ps at FF. The balance also
counted a partition's latency from the middle of its view's clock-tree
arcs, 22 ps under the unit's mean arrival.

Trials
------

``top-grt-23`` gave each pin a buffered route from the point of the
clock's path reached first, which was the clock port for all five, and
balanced to the latest partition with the measured means. SS was within
9.3 ps, but from SS to FF the partitions' routes, pads and trees shrank by
24 to 45 ps more than the top's register tree, whose port wire and leaves
carry more wire delay::

    SS u_lane0: registers at 879.0 ps (pin 582.5 + inside 296.5), top's 888.0 ps, inputs early by -9.0 ps
    FF u_lane0: registers at 515.4 ps (pin 340.8 + inside 174.6), top's 568.9 ps, inputs early by -53.5 ps

``top-grt-24`` balanced the partitions 10 ps late at SS, which moved only
lane 2 and the stream unit by one pad (stream unit +13.5, -8.2 and -19.9 ps
at SS, TT and FF).

``top-grt-25`` started each pin's route at the node of the delay chain or
register tree whose estimated arrival leaves the partition nearest to,
and not after, the top's mean, so that a partition shares the top's path
as far as possible. The spread from SS to FF fell to 9 to 27 ps for four
of the five, but the estimate of 0.75 ps a um for a route was low, and the
partitions came 12 to 44 ps late at SS.

``top-grt-26`` adds a step that moves the first buffer of a late
partition's route up the clock's path to the node whose arrival is
earlier by about its lateness, before any pad is added::

    post_cts: u_lane1 came 47.1 ps late and moved up to clknet_0_clk_regs
    post_cts: u_stream came 38.3 ps late and moved up to delaynet_0_clk
    post_cts: after balance: top registers 792.3 ps, u_lane0 792.9, u_lane1 808.3, u_lane2 794.2, u_lane3 806.7, u_stream 805.1

Result
------

Inputs early by (ps; negative is late), from ``make early-arrival``:

=========  ============  ============  ============  ============  ============
corner     u_lane0       u_lane1       u_lane2       u_lane3       u_stream
=========  ============  ============  ============  ============  ============
SS, -21    \             \             \             \             +88.5
SS, -23    -9.0          +4.3          -7.7          +9.3          -9.0
FF, -23    -53.5         -39.0         -41.1         -24.0         -33.5
SS, -26    -1.3          +13.4         -4.0          +11.8         +19.4
TT, -26    -12.7         -4.8          -15.9         +0.1          +13.0
FF, -26    -18.8         -13.9         -21.8         -6.3          +10.6
=========  ============  ============  ============  ============  ============

Every partition is now within 22 ps of the top at every corner, against
61 to 89 ps for the stream unit before. The stream unit's budgets were set
from these figures (inputs 30 ps early, outputs 40 ps early, covering
``top-grt-24`` as well), and the lanes' tile-buffer outputs get a hold
budget of 30 ps (``port_output_hold_budget``), since the lanes come up to
21.8 ps early at FF while their outputs had ``-min 0``. Both partitions'
ECO stages run again for that.

With the old constraints the check failed on the lanes' outputs at TT and
FF. With the new budgets it reads, on the same databases::

    early-arrival: ESTIMATE SS 19.4 ps, TT -15.9 ps, FF -21.8 ps (stage cts, not a sign-off figure)

The stream unit, 19.4 ps late at SS, is within 0.6 ps of its 20 ps setup
margin there, which leaves the top's route to the unit no room. Global
routing had no overflow. Setup and hold at the top's global route, from
the flow's own repair (fast corner with its 12 ps hold margin):

===========  ==========  ==========  ======================================
run          setup (ps)  hold (ps)   worst
===========  ==========  ==========  ======================================
top-grt-23   -36.0       +8.5        u_stream/axi_rdata[12] (setup)
top-grt-24   -14.9       +8.5        u_stream/axi_rdata[12] (setup)
top-grt-25   -46.1       -50.6       axi_wdata[213], u_stream/axi_arready
top-grt-26   -19.8       -35.1       axi_wdata[213], u_stream/axi_arready
===========  ==========  ==========  ======================================

The top's misses sit on the stream unit's view of ``stream-eco-22``,
which misses hold by 35.5 ps on ``axi_arready`` and setup by 26.3 ps on
R data in its own timing, and which the unit's new ECO stage replaces. The
placement is ``runs/pictures/zsr_top_placed_26.png``. Nothing here was
detail-routed.
