bench-10: reloads with saves, the command path at the top
=========================================================

With saves and reloads together the orders runs failed on the RTL of
``a39ac55``: 65.02 cycles a reloaded tile at order 2 in the 16-tile runs of
the bench of ``fc8772d``, and 64.25 at order 1 in the 48-tile runs of
``d2997e1`` (``bench-11``). ``bench-9`` had put the cause in the in-order
command queue, where a reload would wait behind a save held by rule H6.

Cause
-----

A local copy of the bench printed, for every reload, the cycles of its
acceptance, its start, the stream unit's handshake, its header and payload
reads and its release, and for every cycle in which the head of the queue did
not start, the reason. The reload is not behind a save. It stands at the head
of the queue, and once its lanes release the reload three ahead, it waits
because ``st_cmd_ready`` is low: the stream unit holds four saves, and its one
command ready then refuses a reload as well as a save. It takes the reload
only after the oldest save's last B response. At order 5 of the 16-tile run,
where reload 3 is released in cycle 4945::

   TR 4945 release slot=19
   TR 4945 wait reload: stream_busy(s=4 r=2) slot=22 queued=8 sif=4 rif=2
   TR 4988 wait reload: stream_busy(s=3 r=2) slot=22 queued=8 sif=4 rif=2
   TR 4990 start op=1 slot=22
   TR 4991 stream op=1
   TR 4991 savedone slot=3

Over the ten orders of the 16-tile run, 117 of 130 reloads started 27 to 54
cycles after the release of the reload three ahead (1 cycle in the other 13),
and their header reads were addressed 31 to 58 cycles after it. In the 48-tile
run it was 405 of 450. The header chain of the specification (Read pacing and
read-ahead) then exceeds the two tiles of read-ahead, and R idles before the
first payload beat.

A trial build that only kept a save from starting while three saves were in
the stream unit moved the wait into the queue, as ``bench-9`` had expected.
The save at the head waited for a save place, and the reload behind it waited
with it (65.08 at order 5)::

   TR 5010 release slot=20
   TR 5010 wait save: slot=7 queued=8 sif=3 rif=2
   TR 5055 start op=0 slot=7
   TR 5059 start op=1 slot=23

Fix
---

Both changes are in ``rtl/top`` (``zsr_cmd_queue``, ``zsr_sequencer``,
commit ``dcabc31``).

* A save also waits while three saves are between start and the stream unit's
  ``st_done`` (rule H6). The stream unit's fourth save place stays free, so
  its command ready never falls for want of a save place. A save takes 149
  cycles plus the write-response latency from its start to its last B
  response on free lanes, and three saves give each 192 cycles at the rate,
  so the save rate now needs write responses within 43 cycles of a tile's
  last W beat, where the four places alone allowed 107 (specification,
  Fabric).
* Saves and reloads queue apart, each in arrival order. When rule H6 alone
  holds the earlier of the two heads, the other head starts first, unless a
  command it passes names its slot, tile-buffer entry or address. Each queued
  command counts the commands of the other op ahead of it and is marked when
  it meets one of them. A save at the head that waits for its slot to drain or
  for rules H1 to H5 still holds the reloads behind it, as the ``apb`` run
  expects.

Each queue keeps eight places, since all eight accepted commands can be of
one op. The specification's Commands, Hazard rules and Read pacing and
read-ahead sections were changed with the RTL. The derivation now counts the
header beat of reload k + 3 in the R beats of the chain (128 cycles), and a
save whose start was decided in the cycle before a release delays the
reload's header address by at most 3 cycles, which gives 127 at T = 48.

With the fix every reload of both runs, alone and together, starts one cycle
after the release of the reload three ahead, and its header read is addressed
five cycles after it (450 of 450 in the 48-tile runs)::

   TR 4935 release slot=19
   TR 4936 start op=1 slot=22
   TR 4937 stream op=1
   TR 4983 start op=0 slot=6
   TR 4983 savedone slot=3

Results
-------

The 16-tile rate is the old bench's beat-weighted figure, whose remaining
64.46 is the start-up idle that ``bench-11`` describes. The 48-tile figures
come from ``signoff run -j 2 signoff/zsr_top.toml --only lock,design,bench``
on ``dcabc31`` (after), and from a local build of the bench of ``d2997e1`` on
the RTL of ``a39ac55`` (before). Figures are cycles a tile at the worst
order.

===========================================================  ===============  ===============
run                                                          before           after
===========================================================  ===============  ===============
48 tiles, ``save_cycles_per_tile``                           64.00            64.00
48 tiles, ``reload_cycles_per_tile``                         64.00            64.00
48 tiles, ``save_cycles_per_tile_concurrent``                64.00            64.00
48 tiles, ``reload_cycles_per_tile_concurrent``              64.25 (order 1)  64.00
48 tiles, R idle in the window with saves, worst order       7                0
``release_latency_cycles``                                   18               18
``release_latency_dense_cycles``                             42               42
16 tiles, reloads with saves                                 65.02 (order 2)  64.46 (order 2)
16 tiles, reloads with saves, interval between completions   65.00 (order 5)  64.18
16 tiles, reloads alone                                      64.46 (order 4)  64.46 (order 4)
release to header address with saves, cycles                 31 to 58         5
bench items passed                                           14 of 15         15 of 15
===========================================================  ===============  ===============

The first sign-off run passed all eleven runs and failed only on the pending
row ``zsr_top:bench:run/test=orders*``, under which nothing failed any more.
The bench check of ``signoff/zsr_lane.toml`` and ``signoff/zsr_stream.toml``
did the same. With the three rows removed, the top's run gives::

   PASS  bench        15 of 15 items passed, 231 s
   FIGURE save_cycles_per_tile 64.00
   FIGURE reload_cycles_per_tile 64.00
   FIGURE save_cycles_per_tile_concurrent 64.00
   FIGURE reload_cycles_per_tile_concurrent 64.00
   FIGURE release_latency_cycles 18
   FIGURE release_latency_dense_cycles 42

Every order of both parts gives 64.00 with W and R idle on no cycle of the
window. With the orders runs passing, coverage could run again
(``--only lock,design,coverage``) and passes at every level, and its three
pending rows are removed:

==========  =================  =================
level       lines              branches
==========  =================  =================
zsr_top     99.70% (2,013)     99.67% (904)
zsr_lane    100% (905)         100% (381)
zsr_stream  100% (559)         100% (297)
==========  =================  =================

The top misses 6 of 2,019 lines and 3 of 907 branches. The branches and the
four lines that the report names are in the register crossing
(``zsr_apb_core``, ``zsr_apb_slave``).

The mutant check of the top (``--only lock,design,mutants``, 1,186 s) also
passes, 28 of 30 caught over all modules and 19 of 20 in control logic, five
of them in the changed sequencer and queue. Its survivors are the stream
unit's reload term of ``places_free`` (``reloads_after < 4`` with bit 2 stuck
at 0), the reset of a byte flag in the saves-done counter, and one select bit
of a reload distributor's single-word place. The first is not reached in the
runs, where the reload limit of rule H6 kept a fourth reload out of the
stream unit. The other two need better tests in the testbench.

The same check passes on the lane (416 s, 29 of 30 and 19 of 20, one more
proved equivalent) and on the stream unit (614 s, 28 of 30 and 17 of 20, one
more proved equivalent), and the three mutant rows are removed. The stream
unit's survivors include two in the reorder-buffer reservation
(``rob_after <= 128`` stuck at 1, and the reservation opening on
``reserve_next != alloc_next``), which the runs never bring to a full buffer,
besides a merge buffer's header write enable and a clock gate's scan enable.
The lane's are the reset value of ``headers_ahead`` and the width unit's
reset of ``block_written_reg``. The workload run gives 64.00 for reloads back to back and together at
simulator seeds 1 to 8, which no longer move the memory's R order, so the
seed spread of ``bench-8`` is now covered by the orders runs.

In the same build with a counter of the new paths, the random runs of seeds 1
and 2 start 8 reloads and 8 saves ahead of an earlier command of the other op
that rule H6 holds, and hold an ordered head behind such a command in 2,087
and 2,116 cycles, all with their data checks passing. In the orders run with
saves, 415 reloads start ahead of a save that rule H6 holds.

The reference model (``model/zsr_protocol.py``) keeps the two queues, with
four new cases in ``model/test_model.py`` (a reload passing a save that rule
H6 holds, a reload behind a save waiting for its slot, a reload behind a held
save that it meets on slot, entry or address, and the three-save limit). All
56 tests pass. The Murphi slot model (``make model``) now has the two queues,
the passing rule, the hazard rules checked against every command in flight,
and an invariant that no command is in flight ahead of an earlier queued
command of the other op that it meets:

====================================================  =========  =========  ========
model                                                 states     result     time
====================================================  =========  =========  ========
``slots`` (three commands, two a lane and stream)     1,195,128  no error   37 s
``slots-narrow`` (one a lane and stream)              744,488    no error   22 s
``rob``                                               446,964    no error   6 s
====================================================  =========  =========  ========

At its own size ``slots`` never passes a command: rule H6 holds a head only
with two commands of its op in flight, and the third command is then that
head. Its state space is the same as before, 1,195,128 states. The new target
``slots-narrow`` allows one save and one reload a lane and in the stream unit,
and a probe invariant that no command passes another failed there in 19,574
states, so the passing rule is reached. A run with four commands was stopped
after 113 s and 4.9 million states with a million still queued. The variants
without H1, H2, H4 and H5 still fail, and the one without H3 still passes.

Not checked
-----------

Synthesis with the flow's script, placement and static timing of the changed
top were not run. A generic Yosys mapping (``synth -flatten``, SLOTS = 32)
gives ``zsr_cmd_queue`` 1,017 flops and 4,756 cells against 500 and 1,460
before, most of them in the compares of a new command with the eight places
of the other queue, and ``zsr_sequencer`` 5,914 cells against 4,497, for the
second set of hazard compares. The top's rows in the specification's Cells by
unit are therefore out of date. The passing rule adds a few gates between the
hazard compares and the registered start.
Gate-level simulation was not run, and neither was the bench of the ECO 1
configuration. The partitions are unchanged. ``doc/models.rst`` still
describes the slot model with one queue and without ``slots-narrow``.
