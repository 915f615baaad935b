bench-7: lane stages at the top, one or two registers each way
===============================================================

The top's lane stages (``rtl/top/zsr_lane_stage.v``) had one register
each way between the sequencer and each lane. Global routing of the top
left lane 3's done path 66 ps short wherever the stage stood
(``top-cts-8`` and ``top-cts-10`` in ``top-cts.rst``), and the lane's own
op ports could not meet setup and hold in the 100 ps that their 810 ps
budget left (``signoff-lane-2``). Three stage arrangements were run through
the top-level bench (``signoff run signoff/zsr_top.toml --only
lock,design,bench``), each from the same sources otherwise:

=======================================  ======  ======  ======  ======  ======  ======
stages (op, done)                        save    reload  save,   reload, release dense
                                                         both    both
=======================================  ======  ======  ======  ======  ======  ======
1, 1 (``signoff-lane-2``, before)        64.00   64.43   64.00   68.50   16      40
2, 2                                     64.00   65.79   64.00   65.00   17      41
2, 1                                     64.00   64.57   64.00   66.17   16      40
1, 2 (kept)                              64.00   63.71   64.00   67.50   17      41
=======================================  ======  ======  ======  ======  ======  ======

Save and reload are cycles a tile at 2:1 (goal 64); "both" is with saves
and reloads running together; release and dense are the release latency in
cycles for tiles up to 4:1 (goal 24) and for cleared tiles. All nine bench
runs passed in every arrangement.

The reload figure moves by more than a cycle a tile with one cycle more or
less on either path, because the bench's reload runs are short and the
sequencer lets each lane hold three reloads: the phase at which tiles'
reads start against the reorder buffer's drain decides the figure. The
kept arrangement, one op stage and two done stages, is the one that the
top's timing asks for: the op stage drives only the lane and so stands
between the sequencer and the lane, while a done stage feeds the
sequencer's counters and needed a second register on the sequencer's
side. Its reload figure of 63.71 meets the goal in this bench; the steady
state of the one-stage design was 64.07, so the margin is small, and the
figure is that of this bench's tiles, not a bound. Release latency grows
by the one cycle of the second done stage, to 17 against 24.

With the second done stage the lane's op and done budgets were cut from
810 and 830 ps to 430 and 440 ps (``constraints/zsr_lane.sdc``,
``doc/floorplan.rst``).
