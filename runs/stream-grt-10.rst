stream-grt-10: congestion over the reorder buffer of the flat stream unit
=========================================================================

The unit of ``stream-place-10`` (472.77 x 48.6 um, ``abd2f56``) went
through its clock tree and into global routing on seven threads. It is the
first global route of the wide, flat outline.

The clock tree step ended at setup -27.6 ps, with 6,686 endpoints short of
the 12 ps hold margin; repair inserted one hold buffer and stopped with::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Global routing did not converge. It ran its 30 extra iterations, disabled
the non-default rule on clock nets and started again, and it was stopped
after 35 minutes. Its report after 25 iterations held 34,068 overflowed
track crossings, 99% of them horizontal and all between x = 220 and
300 um, over the two pairs of reorder-buffer macros (x 232.7 to 249.4 and
279.4 to 296.1 um)::

    x (um)    overflow
    220-240   5,275
    240-260   5,249
    260-280   1,038
    280-300   22,506

Cause
-----

The macros are 33.6 um high in a core of 46.44 um and block M2 to M4, so a
wire that crosses them in x has the 10.8 um strip above them, 2 um below
them, and M6 over them, of which the bands keep a third free. That is about
1,080 tracks before the router's 25% derating. About 1,100 to 1,500 nets
crossed each cut through the macros (counted from their pin boxes on the
clock-tree database).

The reload distributors were the largest group. Each takes the whole
256-bit beat from the register beside the reorder buffer, and the placer
pulled all four towards it: their registers' median x was 222, 269, 378
and 396 um, while the lanes' reload link pins lie at 13 to 23, 132 to 230,
369 to 439 and 460 to 471 um. Lane 0's distributor reached from x = 19 to
385 um, so its clock-gated word places and its outputs crossed the macros
twice.

Fix, first trials
-----------------

* Placement regions (``dbRegion`` with a group for each distributor) made
  global placement report negative region utilization and then diverge
  (``GPL-0305``), whatever the region type, so regions are not used.
* Holding one register in four of each distributor on a grid in a 16 um
  strip over its lane's reload pins, released after global placement, left
  most of each distributor where it was (lane 0's median x 177 um) and
  placed setup at -132.0 ps.
* Holding every distributor register stalled global placement at an
  overflow of 0.102 against its target of 0.10 until it diverged; with a
  target of 0.11 it finished, but the distributors' control registers,
  whose inputs come from the centre, then missed by up to 189.4 ps at
  placement (``u_reload.g_distrib[0].u_lane.claim_place``).

Holding only each distributor's word and header storage
(``ZSR_DISTRIB_HELD``), with its control free, placed the distributors
over their lanes (median x 18, 181, 402 and 463 um) at -81.0 ps, but
global routing still reported 19,263 overflowed crossings after five
iterations, again all over the two pairs of macros. About 760 nets still
crossed the east pair: the 256-bit beat to the two eastern distributors,
the save words of lanes 2 and 3 on their way to the write slice west of
the reorder buffer, and their buffers.

Reorder buffer at the east end
------------------------------

Every lane's traffic crossed the macros because they stood in the middle.
The reorder buffer now ends 10 um short of lane 3's part of the unit, with
the read pins above it and the write pins just west of it, so that only
lane 3's beats and words cross it (``flow/zsr_stream/floorplan.tcl``,
``macros.tcl``). Placement gave -49.3 ps, and global routing 9,646
overflowed crossings after five iterations and 9,280 after fifteen, all
between x = 360 and 440 um over the macros (374.8 to 438.2 um). About 715
nets crossed the east pair: lane 3's save link on its way to its save
buffer, which the placer had pulled west next to the write slice, and
lane 3's distributor, whose control registers stayed near the centre.

The routing over a macro is the 10.8 um strip above it, 2 um below it and
M6 over it, less the M6 bands (a third) and the M6 supply straps (12%),
which is about 930 tracks before the router's 25% derating. The read data
registers in the strip use part of it.

Room for lane 3, and one more band period
------------------------------------------

Two trials followed from ``d11990f`` side by side, each stopped in global
routing once its overflow had stopped falling:

* ``stream-grt-15``: the reorder buffer 30 um short of lane 3 instead of
  10, so that lane 3's save buffer and distributor fit east of it.
  Placement gave -130.0 ps (the four ``u_reload.entry_error`` registers,
  fed from the read response at the east end), the clock tree step
  -12.7 ps, and global routing 4,656 overflowed crossings after five
  iterations and 4,949 after twenty, 3,300 of them over the macros (x 340
  to 380 um).
* ``stream-grt-B5``: the same with the die one band period higher,
  464.18 x 54.0 um (25,066 um2, 1.9% over the goal of 24,600 um2, at a
  starting utilization of 45.6% against 50%), since the links of lanes 0
  and 3 keep the width at its floor. Placement gave -116.0 ps and the
  clock tree step -22.4 ps. Global routing fell to 2,068 overflowed
  crossings after fifteen iterations, and the macros were no longer the
  worst place (about 250 over them); 915 lay at x 0 to 20 um and 744 at
  440 to 460 um, where the links of lanes 0 and 3 enter on 17 um of edge
  each and their distributors' storage is held.

========================  ===========  ===========  ============  ============
run                       die (um)     placement    clock tree    overflow,
                                       WNS (ps)     WNS (ps)      5 iterations
========================  ===========  ===========  ============  ============
stream-grt-10             472.8 x 48.6 -64.4        -27.6         (34,068 at 25)
stream-grt-13             472.8 x 48.6 -81.0        \             19,263
stream-grt-14             472.8 x 48.6 -49.3        \             9,646
stream-grt-15             472.8 x 48.6 -130.0       -12.7         4,656
stream-grt-B5             464.2 x 54.0 -116.0       -22.4         2,471
========================  ===========  ===========  ============  ============

Lanes 0 and 3 on the unit's ends
--------------------------------

The width floor came from the links of lanes 0 and 3 on the south edge.
``stream-grt-E1`` put those two links on the west and east edges instead,
on M4 over 50 um each, made the die 10 band periods high, and set the
reorder buffer 45 um short of the east die edge; lanes 1 and 2 keep their
links on the south edge. The sizing then gives a core of 421.58 x 51.84 um
and a die of 423.74 x 54.0 um (22,882 um2, within the goal of 24,600) at
50.0%. Placement gave -62.1 ps and the clock tree step -15.9 ps (the
``u_reload.entry_error`` registers). Global routing fell to 1,157
overflowed crossings after five iterations and to 630 after 25, at x 300
to 340 um beside and over the west pair of macros (315 to 332 um), with
none at the ends of the unit. It did not reach zero, and the trial
continued into detailed routing with ``-allow_congestion`` on its make
command line, for the router to judge. Its global routing ran four rounds
of 30 iterations (the later ones with the clock nets' non-default rule
dropped) and ended with 770 overflowed crossings and 878,613 um of wire::

    M2              517691        326518           63.07%             2 /  0 / 99
    M4              579062        333989           57.68%             3 /  0 / 358
    M6              224192        122801           54.77%             3 /  0 / 290
    Total          2621329       1227029           46.81%             9 /  2 / 770

It was still in the repair after global routing when this record was
written, so its detailed route has not been judged.

========================  ===========  ===========  ============  ============
run                       die (um)     placement    clock tree    overflow,
                                       WNS (ps)     WNS (ps)      5 iterations
========================  ===========  ===========  ============  ============
stream-grt-E1             423.7 x 54.0 -62.1        -15.9         1,157
========================  ===========  ===========  ============  ============

The flow now builds this outline (``flow/zsr_stream``); its floorplan
check and the top's utilization check take the links of lanes 0 and 3 on
the unit's west and east edges, and ``doc/floorplan.rst`` derives it.

The placed unit of ``stream-grt-15``, with the reorder buffer at the east
end, is ``runs/pictures/zsr_stream_placed_15.png``.
