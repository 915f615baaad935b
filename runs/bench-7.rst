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

=================  ======  ======  ==========  ============  =======  =====
stages, op/done    save    reload  save, both  reload, both  release  dense
=================  ======  ======  ==========  ============  =======  =====
1/1 (before)       64.00   64.43   64.00       68.50         16       40
2/2                64.00   65.79   64.00       65.00         17       41
2/1                64.00   64.57   64.00       66.17         16       40
1/2 (kept)         64.00   63.71   64.00       67.50         17       41
=================  ======  ======  ==========  ============  =======  =====

Save and reload are cycles a tile at 2:1 (goal 64); "both" is with saves
and reloads running together; release and dense are the release latency in
cycles for tiles up to 4:1 (goal 24) and for cleared tiles. All nine bench
runs passed in every arrangement.

The kept arrangement, one op stage and two done stages, is the one that
the top's timing asks for: the op stage drives only the lane and so can
stand between the sequencer and the lane, while a done stage feeds the
sequencer's counters and needed a second register on the sequencer's
side. Release latency grows by the one cycle of the second done stage, to
17 against 24.

bench-8: the reload figure over eight seeds
-------------------------------------------

The reload figure moves by more than a cycle a tile with one cycle more or
less on either path. The bench's AXI memory returns R beats of different
IDs in a random order, and the bench's reload runs are short, so the
phase at which tiles' reads start decides the figure. The workload run
was therefore repeated in a Verilator build of the same bench with
``+verilator+seed+1`` to ``+8``, for the one-stage design (``7ab7be4``)
and the kept one (``0e3e16e``). Seed 1 repeats the sign-off bench's
figures exactly:

==========  =====  =====  =====  =====  =====  =====  =====  =====  =====
reload      1      2      3      4      5      6      7      8      mean
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====
one stage   64.43  64.93  64.07  64.57  66.93  66.43  65.79  65.86  65.38
kept        63.71  65.43  65.64  65.00  66.79  64.57  65.29  66.00  65.30
==========  =====  =====  =====  =====  =====  =====  =====  =====  =====

With saves running too, the reload figure spans 62.00 to 68.67 in the
one-stage design and 61.50 to 67.50 in the kept one, and the concurrent
save figure is 64.00 everywhere but one seed of the one-stage design
(65.83). Release latency is 16 and 17 cycles at every seed.

The change neither helps nor hurts reload throughput. The sign-off
bench's 63.71 meets the goal of 64 only at its own seed, and the goal is
not met in general: reload throughput stays open, with this spread, under
a key of the project's own in ``signoff/pending``. A longer reload run,
whose figure does not rest on one seed, is still to be written.

With the second done stage the lane's op and done budgets were cut from
810 and 830 ps to 430 and 440 ps (``constraints/zsr_lane.sdc``,
``doc/floorplan.rst``).
