Design review
=============

The plan was reviewed before design work against the requirements alone.
Each finding below is a failing case worked through the plan. The fixes are
part of the specification, and each finding is covered by a testbench run
(``tb/README.rst`` lists the runs), a model or a flow check. Findings R1 to
R10 come from the first review, S1 to S6 from a second one, T1 to T3 from a
review of the lane stages' second done register, and U1 to U10 from a
reading of the first full pass. U1 to U6 come from the built design read
against the requirements, and U7 to U10 from a review of the revised plan
for budget faults. U11 comes from a cycle trace of the orders runs with saves
and reloads together. A row marked open names the run that will cover it.

=====  ========  ===========================================================  ===========================================================  ====================================================
id     severity  failing case                                                 fix                                                          covered by
=====  ========  ===========================================================  ===========================================================  ====================================================
R1     high      Round-robin payload order on 128-bit lane links. A 2:1       Even interleave (smooth weighted round robin) computed       ``workload``: ``save_cycles_per_tile`` and
                 tile with lane lengths 22, 14, 14 and 13 beats takes 72      from the four lengths in the header. Block headers move      ``reload_cycles_per_tile`` at most 64 on tiles with
                 cycles, and one with a raw quadrant about 85, because the    to 16-bit sidebands, so a raw quadrant is exactly 64         uneven quadrants and a raw quadrant
                 last lane left can move only one beat every two cycles.      link words.
R2     high      Reload writes and decoder reads share one single-port half.  The decoder takes reload words without a round trip          ``workload`` latency phase, tile 24 and the mixed
                 A raw last block waits for all its words and then reads      through the SRAM. Since S2 the words never enter the         tiles with raw last blocks
                 them back one a cycle, giving 26 to 28 cycles of release     halves at all.
                 latency.
R3     high      A cleared tile lands in a few beats, and the lane holding    Rows are decoded as their words arrive. Tiles whose every    ``workload``: ``release_latency_cycles``; ``dense``:
                 the last beat still has 32 rows to write, about 44 cycles    quadrant has at least 8 payload beats meet 24 cycles. A      ``release_latency_dense_cycles``, listed as an open
                 against 24.                                                  denser quadrant is bound by the tile-buffer write port,      item
                                                                              which this design cannot change.
R4     medium    On reload the stream unit consumes the header beat, so a     Each lane gets its four block headers on ``rl_hdr``          every reload, checked sample by sample against the
                 lane cannot tell a block's width, mode or end.               before its payload.                                          reference model's tiles
R5     medium    Save C of entry 7 followed by reload D into entry 7: D's     Rules H5 (reload waits for the save's reads) and H1 (save    ``hazards``; Murphi slot model
                 writes overtake C's reads from row 12 on, and C saves D's    waits for a reload into its entry to land).
                 data unseen.
R6     high      A core reset alone cuts a burst after 40 of 63 W beats. The  ``rst_n`` also resets the fabric port, the tile buffer and   ``reset_core``
                 slave still owes 23 beats, and old responses arrive as new   the raster pipe. Tiles in flight are lost.
                 traffic.
R7     high      Raster events have no ready. Issues dropped in a core reset  Registered ``rs_ready``, low in reset. A retire at zero      ``reset_core``, ``errors``
                 let a later retire wrap the count, and the next save hangs.  and an issue at the maximum set sticky errors and the
                                                                              count holds.
R8     medium    The toggle handshake loses phase when one side is reset      Replaced by the four-phase handshake of S5.                  ``reset_apb``, ``reset_core``
                 alone: a phantom access after ``presetn``, a replayed one
                 after ``rst_n``.
R9     medium    At 0.124 um2 a cell the lane came out at 50% and the         Sizes at 0.145 um2 a cell: lanes about 140 by 98 um,         first synthesis cell count and the floorplan check
                 stream unit at 54%, and the channel 14 um against 12.        stream unit 160 by 50 um, channels of 12 um at most.         of utilization and channel widths
R10    medium    A tile read as two bursts on two IDs returns its second      All reads of one tile use one ID. IDs differ only between    ``hazards``: a tile across a 4 KB boundary with IDs
                 burst first, and release takes about 63 cycles.              tiles.                                                       returned out of order
S1     high      Reads of tiles A, B and C are outstanding. All 128 beats of  A tile that is not the oldest issues its payload reads       ``hazards``: A, B (all raw) and C with B returned
                 raw tile B return first and fill the reorder buffer. C's     only after reserving entries for all its beats. The          first; Murphi reorder-buffer model with three
                 next beat has no entry, ``rready`` stays low and A's beats   oldest passes straight through. Header beats have their      tiles, and its variant without reservation, which
                 wait for ever.                                               own registers.                                               deadlocks
S2     high      A save and a reload in one lane need more accesses than two  Reload words go under credit into an eight-word flop FIFO    ``workload``: saves and reloads running together,
                 single-port halves give. A raw save uses all 128 accesses    ahead of the decoder and never enter the halves.             both rates measured
                 of 64 cycles, so the reload starves or the save loses a
                 tile time.
S3     medium    Blocks whose first two rows are raw and last two are exact   Blocks start on word boundaries and are sent shortest        ``workload`` latency phase with tile 24 (raw first
                 planes: the final beat brings both flat blocks, 16 rows      first, in an order both sides derive from the headers.       blocks, flat last blocks)
                 remain, and release takes about 29 cycles on a 2.4:1 tile.
S4     high      A reload from X followed by a save of another entry to X.    Rule H2: a save waits until every earlier reload from its    ``hazards``; Murphi slot model
                 AXI does not order reads against writes, so the save's data  address has all its read beats back. Rule H3 orders two
                 can land between the reload's header and payload reads,      saves to one address.
                 and the reload decodes new payload with an old header.
S5     medium    After an odd number of accesses both toggles are 1. A reset  Four-phase level handshake idling at 0, with address and     ``reset_apb`` after an odd number of accesses and in
                 of the APB side alone clears its toggle, and the core sees   data held in registers that no reset clears. After either    mid-access, with an access in the first cycle after
                 a new request. Loading the toggle at reset end replays a     reset a side waits for the other's level to be 0, and a      each reset
                 write that was in flight.                                    core side leaving reset with a request pending neither
                                                                              performs nor answers it, and stays down until the request
                                                                              falls.
S6     medium    The M6 bands are free only inside the partitions. A track    The same bands continue from the west to the east edge of    partition floorplan check now; the check on the
                 crossing the block meets top wires and the M8/M9 grid's      the top, free of M6 wires, pins and supply vias, and stay    routed top is not built yet
                 vias in the channels and the top logic.                      unobstructed in the hand-off LEF.
T1     medium    The reload figure moves by up to three cycles a tile with    None in the design yet. The figure is given with its         ``bench-7`` record, eight seeds;
                 the random R order of the bench's AXI memory: 63.71 to       spread, and reload throughput stays open.                    ``reload_cycles_per_tile`` in every bench run
                 66.79 over eight seeds, mean 65.3, against 65.4 before the
                 change. One seed's 63.71 does not show the goal met.
T2     medium    Nothing places lane 3's op stage. At x = 300 um its wire to  The top's placement holds each lane's op register and first  ``top-place-4`` (placed, +15.7 ps); the routed top
                 the lane's pins is about 660 um, some 590 ps, against the    done register at the lane's pins. Each stage takes its       is still to run
                 lane's op budget of 430 ps. The top's timing on the lane's   lane's own reset, since the core reset reached lane 3's
                 views still passes, because the views model the lane's own   stage 900 ps late.
                 pin timing, so a lane that used its whole budget would fail
                 only at the top.
T3     low       The done budget halves 830 ps around a 50 ps clock-to-       440 ps is kept, which leaves the top 10 ps more than         lane sign-off port timing
                 output, but an output budget holds none, since the           needed.
                 launching register is inside the lane. Halving around the
                 capture register's setup gives about 430 ps.
U1     high      The top of the first full pass is 1092.6 x 221.4 um, 4.9:1   Lanes of about 200 x 130 um, a flat stream unit, the top at  the utilization check of the top's aspect ratio,
                 against about 4:1, and about 46% of its area holds no cell.  3.8 to 4.2:1, and a die-area goal for every level in the     every die-area goal and the links' spans passes on
                 The lanes' 267 x 97 um outline sets the row's width, while   locked limits. The stream unit of 480 um on 9 band periods   the final databases (``checks-final-4``), as do the
                 the stream unit is 246 um wide.                              did not route over its reorder buffer, so it is 407.59 x     ``die_area_um2`` goals of ``signoff-lane-15``,
                                                                              59.4 um (11 periods, 47.1%) with lanes 0 and 3 linking on    ``signoff-stream-9`` and ``signoff-top-5``
                                                                              its ends, and the top is 823.07 x 216.0 um, 3.81:1.
U2     high      Reload takes 63.71 cycles a tile at the bench's own R order  Find each idle R cycle at a failing order and remove its     ``orders``: saves and reloads each 64.00 cycles a
                 but 63.71 to 66.79 (mean 65.30) over eight orders, and       cause in the RTL. The bench reports the worst of at least    tile alone and together at the worst of ten read
                 67.50 while saves run. Gate-level simulation fails from two  eight orders, alone and with saves.                          orders, over two repeats of the tile sequence
                 random starts.                                                                                                            (``bench-10``, ``bench-11``)
U3     high      Hold misses by 25.5 ps in the stream unit at FF, 16.8 ps at  The top's route to each partition clock pin is built to      partly closed: hold passes at every corner in the
                 the top and 27.1 ps in flat timing, all on the AXI inputs.   track the register tree across corners, and what remains is  top's sign-off (+11.3 ps at FF, ``signoff-top-5``)
                 The top's long clock wire to the stream unit scales across   repaired on branches that only a port's path uses.           and in flat timing (+10.0 ps at FF,
                 corners unlike its register tree, and the 60 ps early-                                                                    ``checks-final-4``); ``make early-arrival`` puts
                 arrival budget meets thin setup slack on the same D pins.                                                                 every lane within 7.8 ps of the top's registers at
                                                                                                                                           SS and the stream unit 21.7 ps late against its
                                                                                                                                           clock margin of 0 (open, ``top-eco-4``)
U4     medium    Tie-driven partition outputs (``st_reg_rd_data[31:16]``,     The top ties those ports and their loads itself and leaves   the top's sign-off electrical group on the top of
                 ``sv_hdr[7:6]``) cross the top with no timing arc, with up   the partition pins unloaded, listed in the interface         ``top-eco-4``: no pin over the slew limit at any
                 to 2.077 ns of slew on 19 pins.                              (Constant outputs).                                          corner (``signoff-top-5``)
U5     high      The top's M6 to M9 via stacks, 4 x 17 cuts at a pitch of     Stacks of 3 x 3 cuts at 0.114 um, routed and judged, with    the top's sign-off DRC passes on the top of
                 0.078 um, break M7.W.2 (820 markers) and V8.S.1-2 (133,044   the IR drop checked again for the fewer vias.                ``top-eco-4`` (``signoff-top-5``); its IR figure
                 markers).                                                                                                                 stays under a 'tool:' row, and ``make
                                                                                                                                           partition-supply`` passes (``checks-final-4``)
U6     medium    Five mutants survive as equivalent, performance-only or      Better tests for the survivors that can be caught, and a     partly closed: ``mutants-9`` passes at every level;
                 unreachable. A performance-only survivor shows that the      written argument in the mutant record for each equivalent    stream 94 and top 109 are caught by new ``hazards``
                 throughput checks miss a slowdown.                           one.                                                         cases, top 28 (the carry of ``SAVES_DONE`` byte 2,
                                                                                                                                           wrong only after 16,777,216 saves) stays a survivor,
                                                                                                                                           and the other seven are argued equivalent at the
                                                                                                                                           top's pins in the record, not proved
U7     high      The plan still wrote reload words into the staging halves.   None in the design, which already keeps reload words in an   ``workload`` and ``orders``, saves and reloads
                 With a raw save quadrant, a save and a reload together need  eight-word FIFO ahead of the decoder and the halves for      together with a raw quadrant: 64.00 cycles a tile
                 192 half accesses in 64 cycles against 128.                  saves alone (S2). The plan's text is corrected.              for both (``bench-10``)
U8     high      A payload read waits for its tile's header. If the fabric    The specification states the fabric's read-latency bound     ``orders``: the two orders past the random ones
                 returns tile N+1's header after tile N's last payload beat,  and sizes the header read-ahead from it, or the reload       return each header read last among the outstanding
                 R idles for a whole read latency, so no rate of 64 cycles a  command carries each tile's lane lengths. The stream unit    reads, at the bound of 24 cycles (specification,
                 tile holds for every return order.                           already issues the header read of every tile it holds (up    Fabric); 64.00 cycles a tile at every order
                                                                              to four) before any payload read.                            (``bench-10``)
U9     medium    A stream unit 60 um high at 24,000 um2 is 400 um wide, so    The stream unit keeps a core at least 478 um wide            the utilization check of the links' spans over lanes
                 lane 0 lies 19 um outside its span and its 294 link pins     (floorplan chapter), so that lanes 0 and 3 reach under its   0 and 3 passes on the final databases
                 cannot enter above the lane.                                 ends.                                                        (``checks-final-4``)
U10    medium    The corrected counts are 2.4 times the requirements'         The plan names the save-side block pair alone. The           hierarchical synthesis of every level at ``f3d23d6``
                 126,000 cells, and the plan claimed block buffers in both    specification gives the flops and cells of every module and  (specification, Cells by unit); the cell check holds
                 directions, which have no function on reload, where headers  the function and depth of every buffer. No reload-side       each level to twice its planned cells, so far on the
                 arrive first and rows are rebuilt one at a time.             block buffer exists. The README keeps the requirements'      current databases only
                                                                              estimate beside the measured total.
U11    high      With saves running together, a reload starts 27 to 54        A save waits while four saves are in the stream unit (rule   ``orders`` together, 64.00 at every order
                 cycles after the release of the reload three ahead, against  H6), which has eight save places. Saves and reloads queue    (``bench-10``); the queues apart in ``slots.m`` and
                 1 alone, in 117 of 130 reloads of the orders runs. The       apart, and a head that rule H6 alone holds lets the other    in the model's tests
                 stream unit holds four saves, and its one ``st_cmd_ready``   queue's head start first, unless a command it passes names
                 then refuses reloads too. A save held at three would only    its slot, entry or address. Release to header address is 5
                 move the wait into the in-order queue. The header chain      cycles in every reload of the runs and at most 8 with saves
                 exceeds the two tiles of read-ahead, and reloads take 65.02  (specification, Read pacing and read-ahead).
                 cycles a tile (64.25 in the 48-tile runs).
=====  ========  ===========================================================  ===========================================================  ====================================================
