eco1-4: ECO 1's reroute rounds on the routed lane
=================================================

The reroute step of the ECO stage (``flow/common/eco.tcl``) now works in
rounds, each a session of its own. A round frees the nets named in the
violations that the last round left and every held net whose wires pass
within a margin of a violation's box, holds all other nets as fixed
shapes, and routes for up to 12 passes. The margin is 1 um in the first
round and widens to 2 and 4 um. Once the rounds have routed for 45 minutes,
or the margins are used up, a last round routes every signal net again
from its guides. After each round a check session runs ``check_drc``
around the violations, and its shorts and its violations against cells
count with the router's own. The step's interface, its results
(``5_route.odb``, ``5_route.sdc``) and the step names are unchanged, so
the stream unit's ECO runs the same way. ``ZSR_ECO_RESUME`` continues a
stopped step from the database of the round that it names.

ECO 1 ran from the saved first round of ``eco1-3`` (``5_eco_round1.odb``,
150 violations on 244 nets), in a copy of its folder, on four threads
(``-threads 4`` in every session's command line). Placement and the clock
tree were not touched.

Rounds
------

The second round freed 3,306 nets (the 244 named and those within 1 um of
the 150 boxes) and held 60,692::

    eco:    65 s  round 2: 244 nets named in 150 violations, 3306 nets freed (margin 1.0), 60692 held
    [INFO DRT-0267] cpu time = 02:39:04, elapsed time = 00:43:08, memory = 15520.09 (MB), peak = 16897.04 (MB)

The router reported 0 violations after its eighth pass. The lane that
followed was finished and run through sign-off (below), whose routing check
found 16 markers and whose LVS check found 6 shorts, all beside the
compressor::

    fail rules/Short/M2: 8 ... _31753_ and net8025 at 40.095 27.585 um, _34812_ and net8025 at 39.762 28.035 um,
      _40358_ and inst:u_save.u_compressor.u_width.range_escape_reach_x[16]$_DFF_P_ at 40.284 27.621 um and 5 more
    fail shorts: 6 shorts: net7824 to the inside of u_save.u_compressor.u_width.range_escape$_DFFE_PP_, ...

The router does not report a violation between two fixed shapes, and held
nets are fixed shapes to it. Three held nets ran across the pins of new
flops since the edit step, and no round had freed them. The other shorts
are vias of rerouted nets (``net8025``, ``net8047``, ``net8204``) on the M2
wires of held neighbours, which the router did not report either.
``check_drc`` on the saved rounds shows the gap: around the compressor
(x 36 to 64 um, y 22 to 100 um) it found 595 violations after the first
round, where the router had reported 150, and 17 shorts and violations
against cells after the second, where it had reported none. On the start
database the same box has no violation of those kinds, only 79 spacing and
end-of-line markers that sign-off of the lane accepted, so the check counts
only shorts and violations against cells.

A check of the whole lane in one session grew to 25 GB and was stopped by
the kernel for memory, so the check covers the boxes of the last two
rounds' violations with 20 um around them.

The third round was run from the second round's database with the check's
17 violations (12 nets) as its seeds and a margin of 2 um. It freed 1,133
nets, among them the scan enable ``net8025``, whose guides cross the whole
lane, and converged more slowly than the second::

    eco:    47 s  round 3: 12 nets named in 17 violations, 1133 nets freed (margin 2.0), 62865 held

Its guide-tile passes ran on one thread for 5 to 7 minutes each. Its
first stubborn-tile pass (the tenth) was at 40% with 38 violations after
14 minutes when the round was stopped at 18:42 by a watch on the machine's
memory, set to stop it below 2.5 GB free, since two other ECO routes
were running with 23 and 16 GB. The round wrote no database, so nothing
after it ran: the reroute step resumed from it, ORFS's finish, the views,
the ECO's own checks and a second sign-off run.

==========  ======  =============  ======  ==========================================  ==========  =========
round       margin  nets freed     passes  violations after each pass                  time        peak
==========  ======  =============  ======  ==========================================  ==========  =========
1 (eco1-3)  \       1,088 changed  12      2502 ... 150                                17 min 49   9.7 GB
2           1 um    3,306          8       4655, 1186, 779, 71, 8, 8, 8, 0             43 min 08   16.9 GB
3           2 um    1,133          12      3896, 1385, 1241, 405, 235, 126, 87, 70...  stopped     13.1 GB
==========  ======  =============  ======  ==========================================  ==========  =========

Timing
------

The worst slack of the new endpoints (the new flops, the scan inputs after
them and ``result_code``) and of the whole lane, the latter from the same
session reading the extracted parasitics:

======================  ============  ==========  ==============  ==============  ==============
database                new setup     new hold    lane SS setup   lane SS hold    lane FF hold
======================  ============  ==========  ==============  ==============  ==============
start (lane-route-5)    \             \           +3.92 ps        +26.56 ps       +10.80 ps
edit step (estimate)    +53.0 ps      +32.6 ps    \               \               \
after round 2           +14.7 ps      +42.6 ps    +3.27 ps        +26.57 ps       +10.80 ps
======================  ============  ==========  ==============  ==============  ==============

The new endpoints lost 38 ps of setup between the edit step's estimate on
global routes and extraction, so the edit step's 40 ps margin is about
what the route costs.

Sign-off
--------

``signoff run -j 4 signoff/zsr_lane_eco1.toml`` ran from the branch's
worktree on the second round's lane (after ``make eco1-src`` there), with
the start database given as ``-D start=`` the lane's final database of
``lane-route-5``, since the worktree's build folder holds no lane flow::

    SIGNOFF FAIL zsr_lane_eco1 (not signed off): 26 passed; failed: routing, lvs, record;
      not applicable: lock, antenna, rebuilt, levels, faults

========  ====================================================================
check     result
========  ====================================================================
slack     setup +2.852 ps at SS, hold +10.803 ps at FF (func and shift)
frozen    911 cells added, 0 removed, 0 resized, 0 moved, 2,838 nets rerouted
drc       0 violations
routing   16 markers (8 shorts, the rest against the new flops' pins)
lvs       6 shorts, the same places
record    no row for zsr_lane_eco1 in runs/signoff.csv, since the run was not recorded
lock      not applicable, no ``../shared/lock`` beside the worktree
========  ====================================================================

Every other check passed, among them bench, gatesim, equiv, mutants,
coverage, clocks (skew 44.1 ps, clock slew 41.8 ps) and power
(37.96 mW). ``routing`` and ``lvs`` stand in ``signoff/pending`` until a
run on a later round passes them.

``eco1-views``, ``eco1-check`` (0 of 65,914 cells moved or removed, 911
added, 84 of 84 new flops on leaf nets), ``eco1-check-bad`` and
``eco1-scan`` (both chains flushed from two initial states) passed on the
same lane, with ``ECO1_START`` set to the lane's final folder.

What went unchecked
-------------------

The third round was stopped and has no results, so ECO 1 still has no
lane that sign-off passes. It can be run again from the second round's
database by hand (``ZSR_ECO_STEP=round ZSR_ECO_ROUND=3 ZSR_ECO_MARGIN=2.0``
with ``5_route_check_2.rpt`` in place), followed by the reroute step with
``ZSR_ECO_RESUME=3``, when about 15 GB is free. The check of each round covers
only 20 um around the violations, so sign-off's routing check remains the
judge of the whole lane. Whether the router's blindness to vias on held
wires comes from the held nets being special nets was not found out, and
the whole-lane round, which holds no nets, has not run on this lane. The
stream unit's ECO stage has not run with the new reroute step. Because the
stamps of the ECO stage follow the script, the lane's and the stream
unit's ECO stages will run again at their next build.

The debugging checks at 16:43 ran two ``check_drc`` sessions beside
another ECO route on the machine, and the kernel stopped that route for
memory at about 16:46. The whole-lane check at 17:40 was itself stopped
the same way.
