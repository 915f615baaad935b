mutants-8: the survivors against the sustained-rate bench
=========================================================

The mutant check ran at every level on ``719e83d`` with the bench as it then
stood (``signoff run -j 2 signoff/LEVEL.toml --only mutants``):

======  ============  ============  =================  ========
level   all 30        control 20    survivors          time
======  ============  ============  =================  ========
lane    28            18            0, 1; 92, 101      568 s
stream  29            18            14; 104, 108       716 s
top     28            20            17, 27             1230 s
======  ============  ============  =================  ========

One more control mutant of the stream unit was proved equivalent by the tool
and replaced. The tool's own lines for the draw of 30 over all modules::

    survivor 0 (all): rtl/lane/zsr_save_sender.v:281: bit 0 of the value after 'if (!rst_n) begin' stuck at 1, in the logic of u_save.u_sender.headers_ahead
    survivor 1 (all): rtl/lane/zsr_reload_fifo.v:76: u_reload.u_fifo.room[0] stuck at 0 in 'room > 3'd1', in the logic of u_reload.u_fifo.take
    survivor 14 (all): rtl/stream/zsr_merge_buffer.v:74: g_merge[3].u_buffer.header_valid_in stuck at 1 in 'header_valid_in & ({group_write, header_index} == index)', in the logic of g_merge[3].u_buffer.places
    survivor 17 (all): rtl/stream/zsr_stream.v:115: u_stream.reloads_after[2] stuck at 0 in 'reloads_after < 3'd4', in the logic of u_stream.places_free
    survivor 27 (all): rtl/top/zsr_event_counter.v:45: u_core_reset_sync.stage2 stuck at 0 in 'byte_full[n] <= 1'b0;', in the logic of u_apb_core.u_saves_done.byte_full

Lane 0 and lane 92 only slow the save path, so they are test gaps. In the old
workload each raw quadrant followed a 2:1 quadrant in the same lane, which left
the lane spare cycles, and the few cycles that each mutant loses never reached
W. The orders runs (``86c22e7`` to ``3d07c76``) save tiles 3 and 11 three
times in a row. Their raw quadrant needs the lane's save link on every cycle of
the tile, so a lost cycle shows as an idle W cycle. Each mutant was applied to
a copy of the RTL of ``3d07c76``, which holds the stream unit's reload fix
(``fa87ae6``), and run through both orders runs:

=========  =======================================  ===========  ==============
mutant     change                                   save alone   save together
=========  =======================================  ===========  ==============
none                                                64.00        64.00
lane 0     ``headers_ahead`` leaves reset at 1      67.39        67.39
lane 92    ``next_load`` reads ``announced[2|3]``   64.18        64.18
lane 30    ``quad_left[4]`` at 1 in ``place_ok``    65.56        65.56
=========  =======================================  ===========  ==============

Each fails on the 64-cycle check of both parts. With ``headers_ahead`` one too
high, a lane sends the next quadrant's headers only after the last word of the
current one. With the wrong select, the sender looks at place 2 or 3 in
place of 0 or 1 at the last word of a quadrant, and where that place is not
announced it loses a cycle before the next quadrant. Lane 30 survived only the
lane's own check with the new bench (below). It keeps the packer out of a half
until the other place of that half is sent in full, and the old workload's
64-cycle check had caught it.

The others change nothing that the pins can show:

* Lane 1. For the three-bit ``room``, ``room > 1`` is ``room[2] | room[1]``,
  so bit 0 takes no part in the compare and the mutant is equivalent.
* Lane 101. ``block_written_reg`` loses its reset and takes ``block_written``
  in reset as well. ``block_written`` is a decode of the packer's ``count``
  and ``flush``, which reset to 0, so it is 0 after the first reset edge and
  the register is 0 after the second. A partition's ``rst_n`` comes from its
  own two-flop stage, cleared by the top's synchronized reset and released
  two edges after it, so it is low for at least two edges. The sender's block
  counters are in reset during those edges and ignore the register. Only a
  reset of one cycle at the lane's own port would show the mutant, and the top
  never gives one.
* Stream 14 and 108. Place 2 (lane 3) and place 3 (lane 2) of header group 0
  are written whenever the write pointer rests on them, not only when a header
  arrives. The pointer rests on place 2 or 3 only between two headers of one
  group, and a lane sends its four headers on four consecutive cycles
  (``header_left`` in the save sender counts down with nothing to stall it),
  so ``header_valid_in`` is high in every cycle in which the pointer is there
  and the extra write never happens. A core reset clears both ends of the link
  together.
* Stream 104. The header beat of a tile leaves the beat queue only after the
  interleave has loaded its descriptor, because the header is the first pick
  that the load pushes. Both counts rise together in ``stage_move``, so the
  beat queue always holds at least as many tiles as the descriptor queue, and
  ``descriptor_count[1]`` implies ``beat_queue_count[1]``. The removed term is
  redundant.
* Top 17. ``reloads_after`` counts the reloads in the stream unit with the one
  being pushed. Rule H6 allows three reloads a lane between start and the
  lane's landing, and a reload leaves the stream unit when its last word has
  gone to the lanes, before any lane can report it landed. So
  ``reloads_after`` never exceeds 3, bit 2 is always 0, and the mutant is
  equivalent at the top.
* Top 27. The look-ahead flag of byte 1 of ``SAVES_DONE`` never sets, so the
  count fails at its 65,536th save. A trial run that ended 65,537 saves and as
  many reloads, all naming a slot out of range, took 393,547 cycles, four
  times as many as all eleven bench runs together, and was not kept. It stays
  a survivor of a long counter.

The lane's check was run twice on ``50a6df8``, before the reload fix. The
lane's and the stream unit's own configurations (``designs/zsr_lane.json``,
``designs/zsr_stream.json``) still listed the nine old runs, so the first run
went without the orders runs: 28 of 30 and 18 of 20, with survivors 0 and 30
(all) and 92 and 101 (control), 589 s. Both configurations now list the orders
runs as the top's does. With them the check stops before any mutant, because
it needs every run to pass with no mutant on, and both orders runs failed on
that RTL (246 s)::

    error run: with no mutant on, run test=orders,part=alone of zsr_tb does not pass on the RTL as Yosys reads it: BENCH FAIL reload_cycles_per_tile is 79.36 at order 10, more than 64

They still fail on ``3d07c76``, with the reload fix, though by less
(``signoff run -j 2 signoff/zsr_top.toml --only lock,design,bench``)::

    fail run/test=orders,part=alone: BENCH FAIL reload_cycles_per_tile is 64.73 at order 4, more than 64
    fail run/test=orders,part=together: BENCH FAIL reload_cycles_per_tile_concurrent is 65.00 at order 1, more than 64

Both are idle R cycles before the first payload beat of a tile inside the
measured stretch (3 and 5 cycles at order 4, over 11 tiles), so the mutant
check still cannot run at any level, and lanes 0, 30 and 92 are shown caught
only by the runs above. The mutants that the workload's old 64-cycle check
caught (top 7 and stream 5 in ``mutants-6``) are now judged by the orders runs
alone and were not run again. The stream unit's and the top's checks were not
run on the new bench. The equivalence arguments above are written from the RTL
and are not formal proofs.
