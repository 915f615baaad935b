lane-route-6, lane-eco-11 and signoff-lane-10: the lane rebuilt on a new machine
================================================================================

The build folder was lost with the previous machine, so the lane was built
again from the committed sources at ``a09fb87`` (the lane's RTL and
settings are those of ``lane-route-5`` and ``lane-eco-10``; its
constraints carry the tile-buffer output budget of ``d09ff70``): ``make
lane-grt``, ``make lane-final`` and ``make lane-eco``, with the pinned
thread counts (four to placement, seven for the tree and global route,
twelve for detailed routing, four in the ECO stage).

lane-route-6
------------

Placement repeated ``lane-route-5``::

    core 197.53 x 127.44 um, cells 53119 (8719.6 um2), macros 2809.0 um2, utilization 45.8%, SLVT 9.0%
    slow corner: setup wns 82.5 ps, tns 0.0 ps

Synthesis to global routing took 17 minutes beside the stream unit's.
Detailed routing passed through 22,362, 2,857, 1,853, 39, 1, 1 and 0
violations, the counts of ``lane-route-5`` pass by pass, in 32 minutes
on twelve threads at a peak of 26.4 GB::

    [INFO DRT-0267] cpu time = 05:42:34, elapsed time = 00:32:01, memory = 23253.04 (MB), peak = 26435.66 (MB)

The tile-buffer output budget is new since ``lane-route-5``, so the
clock-tree stage ran from changed constraints. The routing passes and every
later figure below equal those of the runs before it; the databases were
not compared byte for byte, since the old one was lost with the machine.

lane-eco-11
-----------

The ECO stage repeated ``lane-eco-10``: 119 cells added, 5 resized, none
moved, and 252 nets routed in one round (11 minutes) with no violation,
none found by the check either::

    eco:   138 s  timing  slow setup   16.24 ps (tns     0.00), hold   26.88 ps (tns     0.00)
    eco:   138 s  timing  fast setup  254.08 ps (tns     0.00), hold   12.00 ps (tns     0.00)
    eco:   142 s  119 cells added, 5 resized, 0 moved; 251 nets to reroute
    eco:   662 s  routing round 1 done: 0 violations on 0 nets
    eco:    14 s  round 1 checked in 14 s: 0 violations (0 found by the check) on 0 nets

signoff-lane-10
---------------

``signoff run -j 3 signoff/zsr_lane.toml --record`` on the rebuilt lane,
at ``9287c14``, in 52 minutes beside the stream unit's detailed route::

    PASS  slack        36 of 36 items passed, 1976 s
    PASS  gatesim      22 of 22 items passed, 2709 s
    PASS  drc          3 of 3 items passed, 2972 s
    PASS  mutants      2 of 2 items passed, 3111 s
    SIGNOFF PASS zsr_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... setup_slack_ns=0.004487 hold_slack_ns=0.010796 timed_endpoints=51180 ...

Every recorded figure equals that of ``signoff-lane-9``, and
``runs/signoff.csv`` came out unchanged. The lane's views for the top were
written again from this database (``make lane-abstract
ZSR_PLACED=6_final.odb``).
