lane-place-1: codec lane through placement
==========================================

The first synthesis of ``zsr_lane`` (RTL of commit ``1309f61``) gave 51,182
cells with 11,448 flops and 27 clock gates, about twice the 24,000 cells of
the estimate. The largest flop groups are the save path's row buffer (4,096,
which holds a block's raw samples until its width class is known while the
next block arrives) and the reload FIFO (1,024). The floorplan therefore
keeps the planned height of 97.2 um (18 periods of the M6 band grid) and
takes its width from the synthesized area at 46%: a core of 263.4 by 95.0 um
instead of the planned 140 by 98 um.

Placed at the slow corner with scan flops, clock gates, 5% OCV, 10% on the
SRAMs and the uncertainty, with ideal clocks:

=========================  ================
utilization                46.0%
SLVT share                 8.0%
setup WNS / TNS            -12.2 / -12.2 ps
failing endpoints          1
floorplan check            29 of 29 passed
=========================  ================

The one failing endpoint is ``sv_valid``. Its register is held next to the
pin but also feeds logic deep inside the lane, so the output carries 21 fF
unbuffered. A separate output copy of the register would remove it. The
miss is inside the 5% of the period (47 ps) allowed before routing.
