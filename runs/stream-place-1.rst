stream-place-1: stream unit through placement
=============================================

The first synthesis of ``zsr_stream`` gave 63,235 cells with 12,399 flops,
against an estimate of 19,000. Most of the flops are the per-lane save
buffers (5,276), the reload distributors (2,732) and the reload header
registers (1,024).

A first floorplan kept the planned height of about 50 um (48.6 um, nine band
periods) and came out 446 um wide. Outputs to lane 3 missed by up to 174 ps
over 220 um of wire, and the placer's congestion estimate stayed at 1.3 to
1.4 in its worst 2% of the area::

    slow corner: setup wns -174.3 ps, tns -113439.5 ps

The stream unit was made as high as a lane (97.2 um), 225.3 um wide. The two
pairs of reorder-buffer macros first stood 16 um apart, and a global route of
the placed unit showed 1,294 overflows, all around the macros. With 30 um
between the pairs and 10.8 um below the core's north edge it showed none.

=========================  ================
utilization                50.7%
SLVT share                 6.5%
setup WNS / TNS            -14.2 / -50.4 ps
failing endpoints          7
global route overflow      0
floorplan check            32 of 32 passed
=========================  ================

The worst paths start at ``u_reload.r_read``, whose 120 loads cost 335 ps of
buffering before an adder, and at the save buffers' read index into the W
slice. Both are inside the 5% allowed before routing.
