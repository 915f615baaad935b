bench-11: the orders runs against the sustained-rate definition
================================================================

The specification defines the sustained rate (Latency and throughput) as the
interval between the completions of consecutive tiles once the pipeline is
full, averaged over a run long enough that one idle cycle a tile would show.
The orders runs of ``3d07c76`` ran 16 tiles a part and took the cycles between
the completions of the third and the third-last tile, divided by the tiles'
worth of beats that W or R carried in that time. That figure is the channel's
occupancy over the window rather than the interval between completions, and
the window started before the pipeline was full. Both runs failed on the RTL
of ``a39ac55``::

   order 4 (random, latency 12 to 24): save 64.00 and reload 64.46 cycles a tile (64.00 and 64.18 between completions)
   order 2 (random, latency 12 to 24): together save 64.00 and reload 65.02 cycles a tile (64.00 and 64.00 between completions)

What the old window held
------------------------

A local copy of the bench ran each part for 64 tiles, four repeats of the
16-tile sequence, and printed every completion. With reloads alone, the sum
of any 16 consecutive intervals is exactly 1,024 cycles from the fourth tile
on, at every order, so from there the completions repeat with the sequence.
The fourth reload is the first that rule H6 starts at a release. At order 4
the last beats of the third to fifth reloads came 90 and 69 cycles apart
while R waited for that reload's header and payload, and the old window
began at the third completion, inside that stretch. About five idle R cycles
fell after it, which the old figure read as 0.46 cycles a tile.

The plain interval over the same window, 64.18 to 64.36 alone, was no closer
to the definition. Its first end was tile 2 and its last a tile with a raw
quadrant, which is released about 3 cycles later after its last beat, and
eleven intervals turn those 3 cycles into 0.27 a tile.

The beat count also hid a design that releases late. With the release held to
65 cycles after the previous one (the third fault below), R stays busy
through the window, because the lanes absorb the backlog, and the old bench
gave 64.00 at 8 of 10 orders alone and at 7 of 10 with saves. Alone it
failed only at orders 3 and 4, where the start-up idle of the RTL itself fell
in the window.

Change
------

Each part now runs 48 tiles, three repeats of the sequence, with slots,
entries and save regions repeating along with it (``d2997e1``). The rate is
the mean interval between the completions of tile 8 and tile 40, counted from
0. That window starts five tiles after the pipeline is full, has seven tiles
behind it, and holds 32 intervals, two whole repeats, so the release latencies
of the different tiles cancel and one idle cycle a tile adds 1.00. A
least-squares slope through tiles 16 to 48 of the 64-tile runs gives 64.006
to 64.007 with reloads alone, where the completions repeat exactly, so it
would fail a design that sustains 64.00, and it was not used. The log prints
the idle cycles of W and R inside the window beside each rate. The orders,
the header-last orders 9 and 10, the raw-quadrant tiles three in a row, the
raw quadrant in the mixed part and the bound of 64 are unchanged, and
``design.json`` is unchanged because the runs keep their arguments.

Faults
------

Three faults were put into copies of the RTL in the build folder, never into
the repository, and each copy was built with the old and the new bench:

* R gap: the stream unit holds RREADY low for one cycle after every 64th R
  beat.
* W gap: the stream unit holds WVALID and the save engine's WREADY low for one
  cycle after every 64th W beat.
* release pace: the sequencer releases a reload no sooner than 65 cycles after
  the previous release.

Worst order of each figure, cycles a tile. Every run listed fails.

============  ===================================  ================  ================
fault         figure                               old bench         new bench
============  ===================================  ================  ================
R gap         reload_cycles_per_tile               65.39 (order 3)   65.00
R gap         reload_cycles_per_tile_concurrent    65.64 (order 5)   65.09
W gap         save_cycles_per_tile                 65.00             65.00
W gap         save_cycles_per_tile_concurrent      65.00             65.00
release pace  reload_cycles_per_tile               64.45 (order 4)   65.00
release pace  reload_cycles_per_tile_concurrent    65.00 (order 1)   65.00
============  ===================================  ================  ================

With the release paced, the new bench reads 65.00 at every order with R idle
on 0 cycles of the window alone::

   order 1 (random, latency 12 to 24): save 64.00 and reload 65.00 cycles a tile (W idle on 0 cycles and R on 0)

Figures
-------

``signoff run -j 2 signoff/zsr_top.toml --only lock,design,bench``. The first
two columns are on the RTL of ``a39ac55``, with the bench of ``5a00024`` and
then ``d2997e1``. The third is the same bench on ``dcabc31``, whose top lets a
reload pass a save that rule H6 holds.

===================================  ===============  ===============  ===============
FIGURE                               5a00024 bench    d2997e1 bench    on dcabc31
===================================  ===============  ===============  ===============
save_cycles_per_tile                 64.00            64.00            64.00
reload_cycles_per_tile               64.46 (order 4)  64.00            64.00
save_cycles_per_tile_concurrent      64.00            64.00            64.00
reload_cycles_per_tile_concurrent    65.02 (order 2)  64.25 (order 1)  64.00
release_latency_cycles               18               18               18
release_latency_dense_cycles         42               42               42
runs passed                          9 of 11          10 of 11         11 of 11
===================================  ===============  ===============  ===============

On ``a39ac55`` reloads with saves still failed. At orders 1 and 5 the
completions needed 12 and 23 tiles to settle into the repeat, and the window
took in the rest of that (R idle on 7 and 5 of its cycles, 64.25 and 64.16).
The other eight orders gave 64.00. This was the open item of ``bench-9``, a
reload waiting in the command queue behind a save that rule H6 holds. On
``dcabc31`` every order of both parts gives 64.00 with W and R idle on no
cycle of the window. The bench check then fails only on its pending row,
which no longer covers a failure::

   fail pending/run/test=orders*: nothing fails under the pending row zsr_top:bench:run/test=orders*: remove the row

The old bench on ``dcabc31`` still fails both runs, at 64.46 alone (order 4)
and 64.46 with saves (order 2), since it counts idle R cycles from the third
completion on. Put into
copies of ``dcabc31``, the R gap gives reloads 65.00 alone and with saves,
and the W gap gives saves 65.00 alone and 65.03 with saves, so both runs
still fail on a design that idles one cycle a tile.

Run time on one core, each run alone: the orders runs took 0.96 s (alone) and
0.62 s (together) before and 3.61 s and 2.38 s after, and all eleven runs
about 5 s before and 9.5 s after, within the bench's 40 s. The bench check,
Verilator build included, took 206 s before, 212 s after and 231 s on
``dcabc31``.

Not checked
-----------

The bench was not run on netlists, where the orders runs now take nearly four
times as long, and mutants and coverage were not run. The fault runs used a
build of the new bench from before its last edit, which changed only a
message, a comment and a line break. Starts other than zero (random starts 2
and 3, all ones) gave the same figures on the RTL.
