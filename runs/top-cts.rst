top-cts-1 to top-cts-3: the top's clock tree against the partitions
=====================================================================

The top was placed again on partition views written from the partitions'
clock tree databases (``4_cts.odb``), so that its tree could be balanced
against the partitions' insertion delays. Those views give the clock pin
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (lane: 241 to 344
ps at the slow corner), which the tree builder reads.

``top-cts-1`` built the tree with the platform's clock wire estimate. The
tree builder separates the partitions (five sinks) from the registers, and
the register tree came out nine to ten levels deep::

    1526.82 source latency g_partition_reset[2].u_reset.stage2$_DFF_PN0_/CLK ^
    -589.00 target latency u_lane2/clk ^
     933.34 setup skew

Eight of the top's 1,999 registers are the reset stages of lanes 1 to 3 and
of the stream unit, each placed beside its partition, up to 800 um east of
the others. They stretched the register tree across the die. For
``top-cts-2`` clock wires were estimated on M5 (1,527 -> 1,201 ps at the
same register). For ``top-cts-3`` the eight stages leave the clock net
before the tree is built and join the clock pin net of the nearest
partition after it (``flow/zsr_top/pre_cts.tcl`` and ``post_cts.tcl``). The
register tree is then six to seven levels deep and spans only the
north-west corner.

==================================  ==========  ==========  ==========
figure                              top-cts-1   top-cts-2   top-cts-3
==================================  ==========  ==========  ==========
register tree depth                 9 to 10     9 to 10     6 to 7
delay buffers added by balancing    13          12          23
worst register latency (ps)         1,527       1,201       1,072
partition clock pin latency (ps)    589         461         551
setup skew (ps)                     933.3       744.8       539.5
==================================  ==========  ==========  ==========

The balancing of the tree builder adds its delay buffers to the register
tree and still leaves the top's registers about 200 ps after the
partitions' own registers at the slow corner (pin latency plus the views'
insertion delay). Top-to-partition paths lose that much setup, and
partition-to-top paths the same in hold. The repair after the tree left
setup at -577.8 ps on ``scan_out[6]``, a path that the flow's constraints
then timed at the core clock; those ports now take the ten-cycle setup of
the shift paths in the flow. Hold was left at -111.4 ps on
``u_stream/axi_arready`` after 912 buffers. A closer balance, by removing
some of the builder's delay buffers after the tree, was not tried.

Global routing of the top
-------------------------

``top-route-1`` stopped in global routing with 374,010 overflows, almost
all inside the lanes and the stream unit, where the top has no resources
below M7::

    M2   2648983   461855   17.44%   9 / 2 / 109513
    M3   3341897   374809   11.22%   2 / 8 / 211406
    [ERROR GRT-0116] Global routing finished with congestion.

Hold repair after the tree had put about 3,000 HB delay cells on the nets
from the tile-buffer and AXI ports to the partition pins right under them,
and the placer could stand those cells only in the channel, 97 um away
through the lane. Those nets are now marked ``dont_touch`` before repair
(2,784 nets), so hold on them is left to the partitions' own margins.

``top-route-2`` then overflowed 38,538 times, all between x = 400 and 500
um on the stream unit's north-west corner, on ``st_reg_rd_data``,
``st_cmd_addr`` and ``st_done_*``. Those pins lie on the stream unit's
north edge, which stood on the die edge, so the top's logic could reach
them only through the stream unit. The die is now one band period taller
(210.6 um) with the strip above the stream unit (``top-route-3``), and
global routing finished there with no overflow.

======================  ============  ============  ============
figure                  top-route-1   top-route-2   top-route-3
======================  ============  ============  ============
die height (um)         205.2         205.2         210.6
port nets untouched     0             2,784         2,784
overflow                374,010       38,538        0
======================  ============  ============  ============

top-cts-4 to top-cts-7: partition clock pins and balance
--------------------------------------------------------

The partitions' views were written again, the lane's from its routed
database (``lane-route-1``) and the stream unit's from its two-pass routed
database (``stream-route-1``), each with its extracted parasitics and one
corner a session.

``top-cts-4`` took the end of the builder's delay buffer chain off until
the top's mean register latency met the partitions' (2 of 22 buffers,
28.3 ps each). Hold then got worse at the partition pins, which showed two
faults. The tree builder had given the five partition pins two leaves, and
one leaf drove the stream unit's pin on its north edge and lane 1's pin
across 150 um::

     49.04    9.60   16.07  340.98 ^ max_length7626/Y (BUFx16f_ASAP7_75t_SL)
            294.26   97.99  438.98 ^ u_stream/clk (zsr_stream)

The second fault was a false setup miss of -333 ps on the core reset
synchronizer. The reset ports' budgets counted from the reference
register, whose latency the bound that ignores clock latency still added.
``-macro_clustering_size 1`` for the tree builder changed nothing
(``top-cts-5``). For ``top-cts-6`` each partition clock pin got a buffer
of its own beside it (17 ps of slew at the stream unit's pin), and the
reset ports take their budgets from the clock edge at the port. For
``top-cts-7`` the early partitions are padded with buffers ahead of their
pin buffers up to the latest, and the chain then moves the top's registers
to the same latency::

    post_cts: before balance: top registers 906.4 ps, u_lane0 885.2, u_lane1 839.0, u_lane2 810.3, u_lane3 886.3, u_stream 913.4
    post_cts: after balance: top registers 906.4 ps, u_lane0 909.5, u_lane1 910.0, u_lane2 904.7, u_lane3 910.6, u_stream 913.4

==============================  ==========  ==========  ==========
figure, after repair            top-cts-4   top-cts-6   top-cts-7
==============================  ==========  ==========  ==========
setup WNS (ps)                  -333.1      -36.8       +0.3
hold WNS (ps)                   -126.9      -82.8       -71.2
hold TNS (ns)                   -66.4       -36.7       -45.4
hold buffers                    546         415         406
==============================  ==========  ==========  ==========

Every hold miss left is on a port net that runs straight to a partition
pin, where the top can place no cell. At the slow corner the partitions'
registers now stand within 9 ps of the top's. At the fast corner the
stream unit's input registers come later than the top's registers, from
which the port budgets count, so their data arrives early::

    471.69 ^ u_interlock.gen_slot[12].u_counter.count_q[0]$_SDFF_PN0_/CLK   (reference register, fast)
    478.56 v u_stream/axi_rdata[6] (zsr_stream)                            data arrival
    436.87 ^ u_stream/clk (zsr_stream), then 155.99 library hold time      required 600.86

The top's path to the partition pins is long wire, whose delay shrinks
less at the fast corner than the top's buffer chain does (606 to 437 ps at
the stream unit's pin, 760 to 472 ps at the reference register). One fix
is an early input budget on the partitions' tile-buffer and AXI ports, so
that their own hold repair covers it; another is a balance of the top's
tree at the fast corner as well. Neither is done.

Global routing of ``top-cts-7`` showed -79.7 ps on ``u_lane3/op_tb_index[0]``.
Synthesis had merged the op registers of the four lane stages into one set
beside the sequencer, which drove lane 3 across 800 um. The stage
registers are now kept apart (``rtl/top/zsr_lane_stage.v``, the RTL's only
change since the freeze), and the top was placed again for ``top-cts-8``.

top-cts-8 to top-cts-11: lane stages and reset stages
-----------------------------------------------------

With the stage registers kept apart (``top-cts-8``), placed setup in
functional mode went from -10.7 ps (``top-route-3``) to +58.1 ps, and the
op registers of lane 3's stage moved to x = 541 um. Global routing then
showed two more faults. The done registers of each stage stay beside the
sequencer, so lane 3's done path crosses 800 um in the cycle after the
390 ps that the lane itself takes::

    679.13 ^ u_lane3/clk (zsr_lane)
    390.03 1069.16 v u_lane3/done_valid (zsr_lane)
           1783.40 v u_lane_stage3.done_valid$_SDFF_PN0_/D     slack -66.37

The reset stages beside the partitions hung on the partition pin nets,
about 350 ps ahead of the registers around them, so the core reset's
recovery at their clear pins missed by 49.8 ps. For ``top-cts-9`` each
group of stages takes a chain of buffers as long as its partition's
insertion delay, and the recovery slack became positive. ``top-cts-10``
held each lane stage halfway between its lane and the west end through
global placement. The done path's second half, from the stage into the
sequencer's counters, then missed by more (-91.6 ps on
``u_sequencer.reloads_in_flight[2]``, 49 endpoints), so the hold was taken
out again and ``top-cts-11`` repeats ``top-cts-9``.

==============================  ==========  ==========  ==========
figure, global route            top-cts-8   top-cts-9   top-cts-10
==============================  ==========  ==========  ==========
setup WNS (ps)                  -65.2       -65.2       -91.6
worst setup endpoint            lane 3 done lane 3 done sequencer
reset stage recovery (ps)       -49.8       met         met
hold WNS (ps)                   -77.9       -78.4       -81.6
==============================  ==========  ==========  ==========

Lane 3's done path needs a second register stage near the lane to meet
timing. That is an RTL change and is not made.

top-route-4: the top's detailed route
-------------------------------------

The top of ``top-cts-11`` was routed on seven threads while nothing else
routed (peak 20.3 GB). The router needed 23 passes::

    [INFO DRT-0199]   Number of violations = 4345.
    [INFO DRT-0199]   Number of violations = 584.
    [INFO DRT-0199]   Number of violations = 505.
    [INFO DRT-0199]   Number of violations = 152.
    ...
    [INFO DRT-0199]   Number of violations = 35.
    [INFO DRT-0199]   Number of violations = 0.
    Error: detail_route.tcl, 79 Design has unrouted nets.

After the fifth pass most of the 126 violations left were shorts and
spacing between the west-edge ports' M3 and M4 access and the VSS rails
at the die edge, where the top's core reaches the die; the later passes
cleared them. The flow then stopped without saving the database.
2,144 of the 2,784 ports that run straight to a partition pin are drawn
exactly on that pin (same layer M5, same box), so the router gave their
nets no wire, and the flow's check counts a net without a wire as
unrouted. A hook after routing (``flow/zsr_top/post_detail_route.tcl``)
now gives each such net one segment inside the shared shape and lists any
other net without a wire. Because the stream unit's views had meanwhile
been written from its final database, the top's stages rerun from its
clock tree. That run (``top-route-5``) was still in its first routing pass
when this record was written, and its result is not recorded.
