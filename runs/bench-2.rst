bench-2: throughput fixes
=========================

``bench-1`` measured 64.14 cycles a saved tile and 73.43 a reloaded one. The
traces gave four causes.

* A reload tile's block headers went to a lane only after every word of the
  previous tile, so a raw lane needed 64 words plus 4 header cycles on its
  link. The headers now follow the words of the tile two before.
* A lane took at most two reloads before the first landed. From a landing to
  the next payload beat the chain is about 80 cycles (landing, sequencer,
  header read of 24 cycles, reservation, payload read of 24 cycles), more
  than the 64 cycles that one 2:1 tile keeps R busy. A lane now takes three.
* The save link's credit loop is six cycles, and eight credits left about two
  words of headroom, so a raw quadrant ran out of credits and W idled for a cycle
  at beat 47 of the tiles with a raw quadrant. The stream unit now holds ten
  words a lane and the lane starts with ten credits (1,044 flops more).
* The interleave kept its adder behind the pick select; the adds now stand
  ahead of it.

Commit ``37c6bf7``, with ``signoff run ... --only lock,design,bench`` at every
level (the lane and the stream unit are tested through the top bench):

================================  ======  =====
figure                            before  after
================================  ======  =====
save_cycles_per_tile              64.14   64.00
reload_cycles_per_tile            73.43   64.43
save_cycles_per_tile_concurrent   68.67   64.00
reload_cycles_per_tile_concurrent 81.33   68.50
release_latency_cycles            16      16
release_latency_dense_cycles      40      40
================================  ======  =====

All nine runs pass at every level. The reload figure is still above 64. In
steady state the stream unit ends a reload every 64.07 cycles; the rest is a
start-up effect in which three tiles' payload reads are outstanding together,
the memory model interleaves their IDs beat by beat, and the oldest tile
trickles in while the reorder buffer fills. No read throttle was added,
because it would cost latency tolerance on a slow memory. The figure stays
open in ``signoff/pending``. The concurrent figures are measured over six
tiles only and move by a few cycles with the simulator seed.
