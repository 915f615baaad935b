stream-route-1: the stream unit from its clock tree to GDS, two routing passes
==============================================================================

The stream unit of ``stream-place-6`` (commit ``92165b9``) was taken
through the clock tree, routing, fill and GDS on seven threads. Its
detailed routing waited for the lane's, since each takes about 25 GB.

The eight clock pins of the four reorder-buffer macros (``wclk`` and
``rclk``) left the clock net before the tree and joined register leaves
5 to 9 um away after it. After the tree setup WNS was +1.7 ps and hold met
its 12 ps margin with 1,113 cells; the unit grew from 74,751 to 79,023
cells. Global routing found no overflow (33% of the M2 to M6 resources).

For this first pass detailed routing was stopped after two passes
(``flow/zsr_stream/route.mk``), which took 1 h 30 min:

=========  ===========  ========
iteration  violations   minutes
=========  ===========  ========
0          24,319       about 48
1          2,693        42.2
=========  ===========  ========

The violations left are mostly on M2 and M3 (end-of-line keep-out,
spacing and recheck markers), as in the lane's run before it converged
after seven passes. The antenna repair after routing was left out. A
routing run to the router's own end is the next step for this unit.

stream-route-2: detailed routing to the end
-------------------------------------------

With the pass limit taken out (``flow/zsr_stream/route.mk``) the stream
unit was routed again from its clock tree on seven threads. The clock tree
and global route came out as before, and the first two passes repeated
``stream-route-1`` exactly. The router then converged::

    [INFO DRT-0199]   Number of violations = 24319.
    [INFO DRT-0199]   Number of violations = 2693.
    [INFO DRT-0199]   Number of violations = 1745.
    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    Elapsed time: 2:18:17[h:]min:sec. CPU time: user 50857.15 sys 1045.85 (625%). Peak memory: 26319120KB.

No antenna repair was needed. Fill, extraction and the GDS followed
(``pictures/zsr_stream_routed.png``). An attempt to finish the two-pass
database with a second ``detailed_route`` was stopped: with every net's
global-route guides still in the database the router started again from
track assignment of all nets, so it saved nothing over the stage itself.
