top-eco-2: a trial of the top's ECO stage on top-route-10
=========================================================

``make top-eco`` at ``62bd4bb`` on the routed top of ``top-route-10``,
which was built on the partitions' main-route views (not their final
views), to try the ECO stage's new partition clock balance before the
partitions' ECO stages finish. It is a trial: the top's ECO stage and
sign-off must run again on the partitions' final views.

Two earlier attempts at ``41eeae1`` and at the commit after it stopped in
the edit step: the port-register step, then extended to every register on
a port path, moved two lane-stage registers (``u_lane_stage1.done_code_mid``
and ``done_valid_mid``) off the lane 1 pin net and delayed the pin buffers
of lanes 2 and 3 by three buffers each (hold -57.4 ps at FF); those
registers are clocked with the partitions on purpose. It also stopped on
an APB register, which ``clk`` does not reach, and on a tile-buffer net,
where insert_buffer refuses a cell (RSZ-3017). ``62bd4bb`` keeps the top's
port registers where they are and mends the other two.

Edit
----

The balance measures each partition as its pin's arrival plus the mean
register arrival of its slow view, against the top's mean, with arrivals
taken as the mean of early and late at SS (as the sign-off command and
``make early-arrival`` take them)::

    u_lane0: registers -24.9 ps from the top's mean (704.7 ps), a tree buffer 23.7 ps
    u_lane1: registers -11.1 ps ...
    u_stream: registers 45.4 ps from the top's mean (704.7 ps), a tree buffer 23.7 ps
    u_stream: route moved up from net4623 to net4624
    u_stream: registers 12.2 ps from the top's mean after the balance
    balance slow setup  -11.68 ps (tns   -22.98), hold   16.00 ps
    balance fast setup  173.72 ps (tns     0.00), hold    2.46 ps     (before: -8.22 ps)
    timing  slow setup  -11.68 ps (tns   -22.82), hold   32.71 ps
    timing  fast setup  173.72 ps (tns     0.00), hold   12.11 ps
    93 cells added, 35 resized, 0 moved; 230 nets to reroute

The setup figure is the tile-buffer inputs on the old views, which the
edit step does not repair.

Route
-----

The first round left 10 violations after twelve passes (20 min, 18.8 GB
beside the lane's ECO stage); with the check's 10 more, the second round
(held nets within 1 um freed) routed to 0 and its check found none. Finish
and GDS followed.

Early arrival on the routed result
----------------------------------

``make early-arrival`` (the lane's ``lane-eco-13`` and the stream unit's
``stream-route-23`` as the partitions)::

    SS u_lane0: registers at 701.4 ps (pin 412.4 + inside 289.0), top's 727.1 ps, inputs early by -25.7 ps
    SS u_stream: registers at 768.8 ps (pin 344.5 + inside 424.3), top's 727.1 ps, inputs early by 41.7 ps
    early-arrival: FAIL SS 41.7 ps, TT 37.7 ps, FF 34.6 ps; ...

Routed, the move gained 3.7 ps, not the 33 ps that the edit step's
estimate gave: the top's mean came 22.4 ps later than on
``top-route-10`` (704.7 to 727.1 ps) and the stream unit's pin 18.7 ps
later (325.8 to 344.5 ps). The routes were not read, so the cause is not
shown; the likely one is that the route's first buffer, left beside the
old tap, now hangs on a longer wire from a node ahead of the top's register
tree, which loads that node and delays the tree behind it as well. A
balance that moves a route up must therefore move its first buffer beside
the new node, or the top's clock step must aim the stream unit earlier on
its estimates. Neither is made; the stream unit's lateness stays open.
