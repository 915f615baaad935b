bench-9: reload throughput at its cause
=======================================

The stream unit's RTL changes after the freeze, because the failing bench
runs and the gate-level runs showed the cause. The workload run gave 63.71
cycles a reloaded tile at the bench memory's own order, 63.71 to 66.79 over
eight orders (``bench-8``) and 67.50 with saves running together, and the
gate-level workload runs failed from random starts 2 and 3
(``signoff-stream-4``, ``signoff-lane-4``, ``signoff-top-2``). The same
runs fail on the RTL with ``+verilator+rand+reset+2 +verilator+seed+2`` and
``+3`` (65.43 and 65.64), so the netlists were not at fault.

Cause
-----

The R channel was traced cycle by cycle in a local, uncommitted copy of the
bench: RVALID and RREADY, every AR against the reorder-buffer reservations
and the header returns, and the lane credits. Lane credits never reached
zero and RREADY was low only for single cycles, so every idle R cycle had one
of three causes.

* Rule H6 lets a lane hold three reloads, so reload k + 3 starts only when
  reload k is released. The stream unit addressed every payload read as soon
  as it could, and a memory that interleaves IDs returned reloads k + 1 and
  k + 2 alongside reload k. When reload k's last beat came, nothing else was
  outstanding, and R waited for reload k + 3's header and then its payload,
  one read latency each. At order 5 of ``bench-8``::

     R idle for 23 cycles (0 with RREADY low) before beat 1 of tile 3
     R idle for 46 cycles (0 with RREADY low) before beat 2 of tile 3

  An in-order memory is the worst case of the same chain: reload k + 3's
  header waits behind up to two tiles of payload, so its own payload starts
  a latency late on every tile (77.9 cycles a tile in a long run).
* In steady state the third reload's payload waited for its reservation.
  With 81 entries still held by the two tiles ahead, 63 more did not fit in
  128 until the tile being distributed had drained, and the first payload
  beat of tiles 5 and 13 of every sixteen came one cycle late, at every order
  (64.12 cycles a tile over 111 reloads)::

     R idle for 1 cycles (0 with RREADY low) before beat 2 of tile 5

* A run of tiles with a raw quadrant took 65.00 cycles a tile with R busy.
  The reorder buffer read the next tile's first beat only in the cycle after
  the last beat of a tile had left, and the raw lane, which needs its link on
  all 64 cycles, lost that cycle and could not make it up.

Fix
---

Payload reads are now paced: a burst is addressed only while 32 or fewer
read beats are outstanding, so at most 48 are. The younger tiles' payload
stays unaddressed until R is about to need it, so a memory can return at
most 48 beats of it early, and a header read waits behind at most 48. The
specification gives the fabric that the rate assumes (reads due within 24
cycles, any order of IDs, no read later than in order) and derives the limit
of 48 from it, in Latency and throughput. The first beat of the next tile is
now read together with the last beat of a tile. Both changes are in
``zsr_stream_reload`` (commit ``fa87ae6``, specification ``51fb382``).

Results
-------

Before is the stream unit as frozen, after is ``fa87ae6``, each with the
committed bench of ``defa3a6`` (memory on the specification's fabric, bound
24, rate fitted from the third tile to the third last), except the last five
rows. Those come from the local bench copy, with 128 reloads back to back and
the interval between releases from the seventeenth reload on. Figures are
cycles a tile.

=======================================================  ==============  ==============
run                                                      before          after
=======================================================  ==============  ==============
workload, reloads back to back                           78.14           64.16
workload, reloads with saves                             74.40           64.60
orders, reloads alone, worst of 10 orders, 12 tiles      79.36           64.31
orders, reloads with saves, worst of 10, 12 tiles        77.02           65.12
orders, reloads alone, 16 tiles                          78.51           64.06
orders, reloads with saves, 16 tiles                     77.26           64.55
orders at a 32-cycle bound, reloads alone                83.55           67.24
orders at a 32-cycle bound, reloads with saves           80.83           67.29
saves, every run                                         64.00           64.00
long run, random order, four draws                       64.12           63.97 to 64.03
long run, in order                                       77.87           63.98
long run, headers last within 24 cycles, three runs      66.96 to 74.50  63.98
long run, tiles with a raw quadrant only                 65.00           64.05
long run with saves, random order                        64.13           64.00 to 64.11
=======================================================  ==============  ==============

With the bench as it stood at ``f3d23d6``, before the orders runs, reloads
over ``+verilator+seed+1`` to ``+8`` went from 63.71 to 66.79 (mean 65.30) to
62.86 to 63.71 (mean 63.43), and with saves from 61.50 to 67.50 to 62.17 to
63.33. Its workload runs from random starts 2 and 3 now pass (63.57 and
63.50). Release latency stays 17 cycles and the dense figure 41. With the
committed bench, every run of ``design.json`` passes but the two orders runs,
from zero, all-ones and random starts 2 and 3. Order 10, before and after::

   order 10 (headers last at 24, payload at 24): save 64.00 and reload 79.36 cycles a tile (end to end 64.00 and 80.86)
   order 10 (headers last at 24, payload at 24): save 64.00 and reload 64.31 cycles a tile (end to end 64.00 and 64.57)

What is still open
------------------

Both orders runs still fail. Alone, R is busy on every cycle after the first
tile, and its last beats come 64.14 cycles apart over the fitted tiles. The
rest is release latency, 14 cycles for tile 2 and 17 for the raw-quadrant
tiles after it, which a twelve-tile fit reads as 0.2 cycles a tile. With
sixteen tiles the figure is 64.06.

With saves, the reload commands of order 5 reach the stream unit 49 to 58
cycles after the release of the reload three ahead, against 5 when reloads
run alone, because each reload waits in the command queue behind a save that
rule H6 holds. The header chain of the specification then exceeds the two
tiles of read-ahead. With header reads returned in one cycle, an experiment
outside the fabric's terms, the same run gives 64.07. The remedy lies
outside the stream unit: a fourth reload a lane, lane lengths carried with
the reload command, or reload starts that do not wait behind a held save.

The pacing costs latency tolerance. At T = 48 the rate holds for read
latencies up to 29 cycles, and a 32-cycle fabric gives 65.5 cycles a tile at
random order in the long run, where the old design gave 64.1 at random order
and 82 in order.

Not run: synthesis, placement and static timing of the changed stream unit
(a Yosys mapping of ``zsr_stream_reload`` alone shows one more logic level on
the reorder-buffer read address), gate-level simulation of rebuilt netlists,
mutants, coverage and the Murphi model of the reorder buffer, whose
reservation rule is unchanged. The routed stream unit and the ECO 2 base
predate this change.
