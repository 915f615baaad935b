mutants-9: the survivors after the command queues went apart
============================================================

The mutant check ran at every level on ``a9b9800`` (the RTL of ``dcabc31``),
one level at a time (``signoff run -j 2 signoff/LEVEL.toml --only mutants``),
and passed at all three with ten survivors between them. Each survivor was
traced to what it changes at the pins of ``zsr_top``. Where the specification
states a rule that the change breaks, the bench got a directed case for that
rule, and each new case was seen to fail on its mutant applied to a scratch
copy of the RTL (outside ``rtl/``). The RTL was not changed.

The tool's lines for the survivors::

    survivor 17 (all): rtl/stream/zsr_stream.v:115: u_stream.reloads_after[2] stuck at 0 in 'reloads_after < 3'd4', in the logic of u_stream.places_free
    survivor 28 (all): rtl/top/zsr_event_counter.v:45: u_core_reset_sync.stage2 stuck at 0 in 'byte_full[n] <= 1'b0;', in the logic of u_apb_core.u_saves_done.byte_full
    survivor 109 (control): rtl/stream/zsr_distrib_lane.v:52: bit 1 of 'place_single[claim_place] <= push_single' stuck at 1 as the condition of 'place_single[claim_place] <= push_single', in the logic of u_stream.u_reload.g_distrib[1].u_lane.place_single
    survivor 8 (all): rtl/common/zsr_clock_gate.v:8: u_reload.g_distrib[0].u_lane.g_entry[0].u_gate.scan_en stuck at 1 at pin SE of u_reload.g_distrib[3].u_lane.u_out_gate.u_icg
    survivor 14 (all): rtl/stream/zsr_merge_buffer.v:73: g_merge[3].u_buffer.header_valid_in stuck at 1 in 'header_valid_in & ({group_write, header_index} == index)', in the logic of g_merge[3].u_buffer.places
    survivor 94 (control): rtl/stream/zsr_stream_reload.v:179: 'rob_after <= 9'd128' stuck at 1, in the logic of u_reload.reserve_fire
    survivor 97 (control): rtl/stream/zsr_stream_reload.v:500: 'reserve_next != alloc_next' stuck at 1 in 'if (!rst_n) begin', in the logic of u_reload.reserve_open
    survivor 110 (control): rtl/stream/zsr_merge_buffer.v:73: g_merge[2].u_buffer.header_valid_in stuck at 1 in 'header_valid_in & ({group_write, header_index} == index)', in the logic of g_merge[2].u_buffer.places
    survivor 0 (all): rtl/lane/zsr_save_sender.v:281: bit 0 of the value after 'if (!rst_n) begin' stuck at 1, in the logic of u_save.u_sender.headers_ahead
    survivor 101 (control): rtl/lane/zsr_lane_save.v:261: u_save.u_compressor.u_width.rst_n stuck at 1 in 'if (!rst_n) begin', in the logic of u_save.block_written_reg

The first three are the top's, the next five the stream unit's and the last
two the lane's.

Caught by new cases
-------------------

Stream 94 lets a tile reserve reorder-buffer entries whether or not 128 are
free. The hazard run's reorder case was meant to fill the buffer with an all-raw
tile B behind an oldest tile A whose payload the memory holds back, but its A
was a 2:1 tile of 63 payload beats. Payload reads go one tile at a time and
stop while more than 32 beats are outstanding, so B's payload could not be
addressed while A's was held, the hold ran out after 1,500 cycles, and the
bench only printed a note. With A a dense tile (8 payload beats, one burst), B
reserves all 128 entries and returns in full before A, and the case now fails
when that does not happen. It also reads ``STREAM_STATUS`` until C ends and
fails above 128 entries, and fails when C's payload is addressed before A's
last beat, since no entry can free before then. On the mutant all three fail::

    ERROR hazards: reload of tile 62 into entry 13: quadrant 0 beat 8 is dafdfee5..., expected 52bb5bff...
    ERROR hazards: STREAM_STATUS shows 191 reorder-buffer entries reserved or in use, more than 128
    ERROR hazards: C's payload is addressed in cycle 3013, before A's last beat in cycle 3042, while B holds every reorder-buffer entry

Top 109 makes every beat pushed to lane 1's distributor also write the
single-word flag of its second beat place. The flag is wrong only while that
place still holds a beat, which needs the lane's link to wait for credits, and
then only when the two beats differ in their flag, that is at a lane's last
beat of a tile with an odd word count. The mutant passed every run, so none
of them held lane 1's link back at such a tile boundary. The hazard run now
ends with eight reloads back to back of tiles 4, 7, 15, 11, 26, 50, 7 and 4,
which have odd word counts in two to four quadrants, while the tile buffer
takes about one write in five. On the mutant lane 1 loses or repeats a word
at a tile boundary::

    ERROR hazards: reload of tile 11 into entry 3: quadrant 1 beat 0 is 83000020..., expected 835630e1...

Top 28 is the carry flag of byte 2 of ``SAVES_DONE``, which the netlist shows
feeding the carry into byte 3. Without its reset the flag stays 0, and the
count goes wrong at the 16,777,216th save, about 50 million cycles at three
cycles a command, far beyond any run. It stays a survivor of a long counter.
The same fault in byte 1 would show at the 65,536th save, and no run reached
that either. The new ``counters`` run ends 65,537 saves that name a slot out of
range in 197,073 cycles (9.9 s) and reads ``SAVES_DONE`` after 255, 256,
65,535, 65,536 and 65,537 of them. With byte 1's flag held in reset in a
scratch copy it fails::

    ERROR counters: SAVES_DONE after 65536 saves reads 00000000, expected 00010000

Carrying ``RELOADS_DONE`` as well doubles the run to 393,700 cycles (19.4 s in
a local build), and the twelve runs would then take about 30 s of the 40 s
that the mutant and gate-level checks allow, against 19.8 s now. It was left
to the ``errors`` run's 256 reloads, so a fault in byte 1 of ``RELOADS_DONE``
would still survive.

Equivalent at the top's pins
----------------------------

The arguments are written from the RTL and the specification and are not
formal proofs. Stream 8, 14, 97 and 110 were also applied to a scratch copy,
and each passed all eleven earlier runs. Top 17 and the lane's two were not
simulated.

* Top 17, and stream 97. Rule H6 keeps three reloads a lane between start and
  landing, and a reload leaves the stream unit before any lane reports it
  landed, so the top never gives the stream unit a fourth reload.
  ``reloads_after`` never exceeds 3, and its bit 2 is always 0. Stream 97
  holds the reservation open after reset, also when every tile has reserved or
  been passed over. The reservation pointer then waits on the place after the
  newest tile, which is free and has no size, and no reservation fires. When the
  unit is empty the pointer passes over that place at once, as it would after
  the next push, because the next tile is the oldest. Only a fourth reload
  would put a sized tile, the oldest, in that place.
* Stream 8. Lane 3's link word register loads in every cycle instead of only
  with a word. ``rl_valid`` is the same, and in every cycle with ``rl_valid``
  high ``rl_data`` holds the same word. The lane's reload FIFO takes
  ``rl_data`` only under ``rl_valid``. The change costs clock power only.
* Stream 14 and 110. Header place 2 of lane 3 and place 3 of lane 2 in group 0
  are written whenever the write pointer rests on them. A lane sends its four
  block headers on four consecutive cycles (interface, lane links), so the
  pointer rests on a place inside a group only in the cycle in which that
  place's header arrives, as ``mutants-8`` found for the same places.
* Lane 0. Bit 0 of ``headers_ahead`` stuck at 1 lifts the save sender's limit
  of two quadrants whose headers are sent and whose words are not. A third
  group of headers would overwrite a group in the stream unit that has not
  been taken, which needs three of the lane's saves whose headers the stream
  unit has not taken. Rule H6 allows at most three saves in the stream unit and
  two a lane before lane ``done``, so when save k + 1 starts every lane has read
  all of save k - 1, and save k - 2 has ended. The other lanes then send save
  k - 1's headers within the compressor's delay of about seven cycles, while
  this lane needs at least 32 cycles to read quadrant k + 1, and the stream
  unit takes save k - 1's headers first. Not simulated: the scratch copy tried
  held the register's reset value at 1 instead, which slows saves to 66.25
  cycles a tile in the orders runs (67.75 in all four lanes) and so is caught.
* Lane 101. As in ``mutants-8``: every reset of a partition lasts at least two
  edges, which clear ``block_written_reg`` through ``block_written``.

Before and after
----------------

Before is the run of each level on ``a9b9800``, after the run on ``4979580``
(``signoff run -j 2 signoff/LEVEL.toml --only lock,design,bench,mutants``).

======  ========  ============  ============  ============  ============  =====================
level   run       all 30        control 20    bench         time          survivors
======  ========  ============  ============  ============  ============  =====================
top     before    28            19            not run       1,240 s       17, 28; 109
top     after     28            20            16 of 16      1,330 s       17, 28
stream  before    28            17            not run       651 s         8, 14; 94, 97, 110
stream  after     28            18            14 of 14      782 s         8, 14; 97, 110
lane    before    29            19            not run       477 s         0; 101
lane    after     29            19            14 of 14      757 s         0; 101
======  ========  ============  ============  ============  ============  =====================

The bench of ``4979580`` passes all twelve runs at the top with the same
figures as ``bench-10`` (64.00 cycles a tile for saves and reloads, alone and
together, release latency 18 and 42 cycles). The runs take 19.8 s of
processor time together, 9.8 s of it the ``counters`` run. The bars are 26 of
30 and 14 of 20. In both runs one control mutant of the stream unit was proved
equivalent by the tool and replaced, and so was one of the lane's draw over
all modules.

The models chapter (``doc/models.rst``) now describes the two queues, the
passing rule and the ``slots-narrow`` target. Its table of model runs comes
from ``make -C model`` with one thread on the same commit: ``slots``
1,195,128 states in 63 s, ``slots-narrow`` 744,488 in 34 s and ``rob``
446,964 in 9 s, all without error. The variants without H1, H2, H4 and H5
fail on their data assertions and the one without H3 passes.

Not checked
-----------

Gate-level simulation of the new cases was not run, and a 197,000-cycle run
will lengthen it. The lane-level and stream-level benches
(``designs/zsr_lane.json``, ``designs/zsr_stream.json``) do not list the
``counters`` run, which exercises only the top's registers. Coverage was not
run again.
