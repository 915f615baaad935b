Floorplan and clocking
======================

Yorkton-ZSR is built as two hardened partitions under a top level. The four
codec lanes (``u_lane0`` to ``u_lane3``) are one ``zsr_lane`` block placed
four times in a row along the south edge, two M6 band periods (10.8 um)
above it, each with its tile-buffer port on its own south edge. The stream unit (``u_stream``) stands against the north
edge, in the middle, under the AXI pins. The top's own logic (interlock,
command sequencer, APB registers and the lane stages) fills the north-west
part of the die, next to the west-edge pins. Every size below is derived
from the synthesized areas and is computed by the flow, so the numbers in
this chapter are those of the current build.

Partition sizes
---------------

The outline starts from the top's shape. The requirements ask for a
rectangle of about 4:1 (3.8 to 4.2 is accepted) with the lanes in one row
along the south edge and the stream unit above them, and the limits give a
die-area goal to every level: 26,700 um2 for a lane, 24,600 um2 for the
stream unit and 185,000 um2 for the top.

The width is four lanes and three channels of about 8.2 um, and the height
is a south strip and a lane-to-stream channel of two band periods each
(10.8 um), a lane, the stream unit, and a north strip of one band period.
With a lane of area A and height h and a stream unit of height s, all in
um, a 4:1 die satisfies

   4 (27 + h + s) = 4 A / h + 24.5.

A lane of about 26,000 um2 and a stream unit about 50 um high give
h of about 130 um, lanes of about 200 x 130 um, and a die of about
830 x 207 um (170,000 um2). Every height must be a whole number of band
periods, so the lane is 24 periods (129.6 um). The first full pass had
lanes 97.2 um high, as high as the stream unit, which made the top
1092.6 x 221.4 um (4.9:1) with about 46% of its area empty.

The stream unit is 11 band periods (59.4 um) high. Its reorder buffer is
four macros 33.6 um high that block M2 to M4, so every wire that crosses
them in x must use the rows above and below them or M6, of which the bands
keep a third and the supply straps another 12%. At 9 and 10 periods global
routing did not converge over the macros (``stream-grt-10`` to
``stream-grt-19``, the last with 214 overflowed crossings on the beat
towards the distributors). At 11 periods it converged (``stream-grt-20``).

The unit spans lanes 1 and 2, whose links enter its south edge, and the
links of lanes 0 and 3 enter its west and east edges on M4, 294 pins over
50 um each. Those two edges must stand in the channels beside lanes 0
and 3, so the die is at least one lane pitch plus one lane wide, 207.8 +
199.7 = 407.5 um. At the starting utilization alone it would be 384 um
wide, so the core is held to at least 405.4 um, and the starting
utilization falls to 47.1% against the plan's 50%. The die, 407.59 x
59.4 um, stays within its goal of 24,600 um2.

A partition's core keeps 1.08 um (four rows) to the die on every side. The
core width follows from the synthesized cell area, with every flop counted
at the area of the scan flop that replaces it, plus the macro area, at the
starting utilization (``flow/common/size_floorplan.tcl``).

==============  ========  ===========================  ============  ===========  ===================  ======================
level           cells     macros                       cell area     utilization  core (um)            die (um, um2)
                placed                                 (um2)
==============  ========  ===========================  ============  ===========  ===================  ======================
``zsr_lane``    52,322    2 x ``fakeram_256x128``      8,639         45.8%        196.07 x 127.44      198.23 x 129.6, 25,691
``zsr_stream``  65,802    4 x ``fakeregfile_128x64``   10,166        48.6%        405.43 x 57.24       407.59 x 59.4, 24,211
``zsr_top``     \         the five partitions          \             \            821.610 x 205.2      821.610 x 216.0,
                                                                                                        177,468
==============  ========  ===========================  ============  ===========  ===================  ======================

The lane's figures are those of run ``lane-route-8`` at placement, the stream
unit's those of its placement in ``stream-route-23``, and the top's die is
computed from those two as below (3.80:1). Utilization counts cells and macros over the core.

Top die and channels
--------------------

The top's die is computed from the partitions' dies
(``flow/zsr_top/size_top.tcl``), which stops with an error where the die
falls outside 3.8 to 4.2:1 or above 185,000 um2:

* Lane ``q`` has its origin at x = q times the lane pitch, y = 10.8 um, two
  band periods above the south edge. The pitch is that of the stream unit's
  link rows, 207.8 um, rounded to 0.432 um, the common multiple of the site
  width (0.054 um) and the M4 and M5 track pitch (0.048 um): 207.792 um.
  Every partition pin then lies on a top track. A lane must leave a channel
  of at least 8 um, and a narrower lane widens the channels. With a lane of
  198.234 um the channel is 9.558 um.
* The die width is three lane pitches plus one lane, 821.610 um.
* The channel between the lanes and the stream unit is the widest whole
  number of band periods within 12 um, 10.8 um, because the stream unit's
  origin must lie on the band grid.
* One band period is left free above the stream unit. Its sequencer and
  register pins lie on its north edge, and the top's logic reaches them
  only along this strip; with the stream unit on the die edge global
  routing overflowed there (run ``top-route-2``).
* Two band periods are left free below the lanes, outside the core, so
  that each tile-buffer port has 10.8 um of M5 of its own to its lane pin
  (with the lanes on the die edge such a net had no wire and no
  parasitics, run ``signoff-top-1``). One period would do for the wires,
  but the stream unit's origin must lie on the M4 track grid (0.048 um) as
  well as on the band grid, and the two grids meet only every 10.8 um
  (run ``top-route-6``). ``size_top.tcl`` stops with an error where either
  origin is off either grid.
* The die height is 10.8 + 129.6 + 10.8 + 59.4 + 5.4 = 216.0 um, 40 band
  periods.
* The stream unit is centred in x on the same 0.432 um grid, at about
  (207.792, 151.2) um for a unit 407.59 um wide. Its south edge then lies
  over lanes 1 and 2, which link there within their spans, and its west
  and east edges stand at the channels beside lanes 0 and 3, whose links
  enter those edges.

The top core is the die less the south strip, from y = 10.8 um to the
north edge. The tile-buffer ports stand on the south die edge straight
below the lanes' pins, and the AXI ports on the north die edge straight
over the stream unit's pins, 10.8 and 5.4 um away. The top keeps no rows in
the channels between lanes (``MACRO_ROWS_HALO_X`` is half the channel or
more), since no top logic belongs there and the lowest rail of such a row
would lie on the die edge. The top's cells are placed in the 10.8 um
channel and in the north-west and north-east areas beside the stream unit,
each about 208 x 65 um.

Pins
----

==========================================  =========  ============================================================
ports                                       edge       position
==========================================  =========  ============================================================
``tb<q>_*``                                 south      straight below pin ``tb_*`` of lane ``q``, 10.8 um away, same
                                                       layer (M5) and size, between the lane's two SRAMs
``axi_*``                                   north      straight above pin ``axi_*`` of the stream unit, M5; read
                                                       data over the reorder buffer, write data just west of it,
                                                       address channels to the west
``apb_*``, ``presetn``, ``pclk``            west       M4, from y = 153.2 um northwards
``scan_*``, ``rst_n``, ``clk``              west       M4, above the APB port
``cmd_*``, ``rs_*``                         west       M4, the northern end, raster events furthest north, next
                                                       to the interlock
==========================================  =========  ============================================================

The west-edge ports are spread evenly between y = 153.2 um and 203.2 um in
the order of the table. The tile-buffer and AXI ports are not buffered at
the top (``DONT_BUFFER_PORTS``), and the top's repair leaves their nets
alone: each is joined to its partition pin by M5 across its strip, and the
partitions buffer those ports themselves.

Each lane has its tile-buffer pins on its south edge between the two
SRAMs, and its save link (west), sequencer, clock, reset and scan pins, and
reload link (east) on its north edge in that order. The stream unit has
the links of lanes 1 and 2 on its south edge, each within the span of its
own lane and in the order of the lane's north pins, and none under the reorder
buffer, and lanes 0 and 3 link on its west and east edges on M4, from
south to north in the order of the lanes' north pins. Its north
edge carries, from west to east, the clock, reset, scan, sequencer and
register pins with the AXI address and response channels, then the write
data and the read data, which stand together near the east end
(``flow/zsr_stream/floorplan.tcl``).

Macros
------

================================  ===================================  ===========  =====================================================
macro                             position                             orientation  placement rule
================================  ===================================  ===========  =====================================================
``u_lane0`` to ``u_lane3``        (q x 207.792, 10.8)                  R0           south edge 10.8 um above the die edge
``u_stream``                      (about 207.8, 151.2)                 R0           north edge 5.4 um below the die edge
lane SRAM, west half              lane core west edge, centred in y    MY           pins face the lane's logic
lane SRAM, east half              lane core east edge, centred in y    R0           pins face the lane's logic
reorder buffer, four macros       10.8 um below the north core edge,   R0, MY,      two back-to-back pairs, pins facing the open core
                                  45 um short of the east die edge,    R0, MY       or the 30 um channel between the pairs
                                  read data pins
================================  ===================================  ===========  =====================================================

Every macro stays in R0 or MY. The partitions keep an 8 um soft keep-out
in front of each lane SRAM's pins and 6 um in front of each reorder-buffer
macro's pins, for the hold buffers of their inputs.

M6 bands
--------

A third of the M6 tracks over the whole block is kept for the GPU's buses
that cross it. The bands are horizontal, 1.8 um high, one in every 5.4 um
period, from y = 3.6 um in the first period, on a grid that starts at the
die origin of each level. Because every partition origin lies on a whole
number of periods (y = 10.8 um for the lanes, 151.2 um for the stream unit), a
band of a partition continues the same band of the top.

Each level writes the bands as M6 routing blockages across its whole die
(``flow/common/m6_bands.tcl``): the partitions for their own dies, and the
top from the west to the east edge, over the partitions and the channels
alike. No M6 wire, pin or supply via of any level lies in a band. The
partitions' M6 supply straps and the top's own M6 straps lie below the
band of each period (0.756 um to 1.428 um of it), and the top's supply
vias that pass M6 stand only where an M9 strap crosses one of those
straps. The top's abstract for the chip must leave the bands free of
obstructions, so that the GPU's router can use them.

Power grid
----------

================  ==============================================================  ==========================================
level             straps                                                          pins and connections
================  ==============================================================  ==========================================
partition         M1 and M2 rails, 0.018 um; M5 pairs, 0.12 um every 5.4 um;      supply pins on the M6 straps
                  M6 pairs, 0.288 um every 5.4 um, below each band
top, own rows     the partitions' M1, M2, M5 and M6 grid                          M6 joins M9 where they cross
top mesh          M8, 1.6 um, centred on the bands, VSS and VDD alternating       supply pins on M9; M9 drops through M7 and
                  every 5.4 um; M9, 1.6 um VDD and VSS pairs 0.8 um apart,        M8 to the partitions' M6 pins where it
                  twelve pairs a lane pitch (17.316 um)                           crosses them
================  ==============================================================  ==========================================

The memories' M4 supply bars meet the M5 straps that cross them. A memory
that lies under only one M5 strap of a supply net (8.4 um wide against the
5.4 um pitch) gets a second strap of that net over it at the partition's
last ECO step, on the same track phase and as near the memory's middle as
the routed M5 wires allow, with its M4 to M5 and M5 to M6 vias; in the
stream unit these are reorder-buffer memories 0 and 3, whose VSS drop was
at the partition's 1% limit with one strap (signoff-stream-8).

One M9 pair stands in the middle of each channel between two lanes, where
the rails of the channel reach the mesh only through M9, because the lanes
block M1 to M6 on both sides. The M8 straps lie over the bands, where no
other part of the grid is, and are cut over the partitions, which the M9
pairs feed directly. The vias from M6 to M7 take a cut pitch of 0.078 um
and those from M8 to M9 0.114 um, as the ASAP7 rule deck requires.

Static IR drop is divided between the levels, because their drops add:
1.0% of the supply inside each partition and 2.0% in the top grid, 3% in
all. Macro power is 6 mW for each ``fakeram_256x128`` and 3 mW for each
``fakeregfile_128x64``.

Clock structure
---------------

``clk`` and ``pclk`` enter on the west edge. The top's ``clk`` tree drives
the top's own registers through a chain of delay buffers, and the ``clk``
pins of the five partitions, which lie on the partitions' north edges. Each
partition has its own tree behind its pin. Port budgets are counted from
the mean clock arrival at the registers (``at_mean_arrival``), at every
level, so a partition's registers must be clocked with the top's. Each
partition's view carries that mean from its pin beside it. The pin gets a
buffer beside it, and its route, cut by a buffer every 60 um, starts at
the node of the delay chain or the register tree from which the
partition's registers meet the top's mean. A route that still comes late
moves up the path, and one that comes early is padded. The routes thus
consist of the same buffers as the register tree and follow it across the
corners: every partition is within 22 ps of the top at SS, TT and FF
(``top-grt-26``). The partitions' hold budgets at the ports that run
straight to the top's ports come from those figures (``make
early-arrival``). ``pclk`` reaches only the APB side of the register
crossing in the north-west corner. The constraints are read again after
the tree is built.

Inside each partition the SRAM clock pins are taken off the clock net
before the tree is built and joined afterwards to the leaf net of the
nearest ungated register, so that the SRAMs are clocked with the registers
around them and not from a separate macro tree. The tree is built of
BUFx12 with clock wires estimated on M5. The clock gates hang on the tree's
upper levels, so they are clocked about 200 ps ahead of the registers that
drive their enables, which the enable paths must allow for.

Timing is repaired after the tree at both corners with 12 ps of hold
margin, because hold inside a partition reads a few picoseconds worse in
flat timing than alone. The scan chains' shift paths need most of the hold
repair. The HB delay cells are allowed from the tree onwards for that
reason, since they replace two or three buffers each.

The partitions' timing views are written one corner a session, from the
partition constraints without their driving cell. Views of a routed
partition carry its tree and its extracted parasitics. Views of a placed
one have ideal clocks, and figures that rest on them, or on the
typical-only SRAM models, are estimates.

Routing
-------

The partitions route on M2 to M6 and the top on M2 to M7, with clock nets
from M4 up. The top's global routing assigns layers by resistance for the
worst tenth of its nets by slack, since with its sparse wiring the router
otherwise keeps long links on M2 (``top-cts-17``). The M6 bands stay free of wires and vias at every level. The
top's supply reaches the partitions through M9 straps over their M6 pins,
with M8 straps between the bands. The GDS of each partition is merged into
the top's, and the SRAM views have no layout of their own.

Scan
----

The partitions' chains 0 to 9 pass through the top to its ports. The top
stitches its own scan flops into chain 10 (``clk``) and chain 11
(``pclk``), in a serpentine by rows of their global places. The
synchronizers keep their plain flops and are in no chain, so no chain ends
on a synchronizer's first stage.

Port budgets from the flat trial run
------------------------------------

The partition budgets inside the block are taken from a flat trial run
(``make flat-place``, ``flow/flat``): the whole RTL with ``SLOTS`` = 64,
synthesized with the lane and the stream unit as kept modules and placed
flat, 295,900 cells, in the top's die. Each partition's cells are fenced
into the core that the partition has in the top, the SRAMs stand where the
partitions place them, and the top's pins and M6 bands are those of the
top. Timing-driven global placement took 32 minutes on four threads.
Detailed placement stopped inside the fences (DPL-0017, a lane cell more
than 500 sites from a free place), and a wider search did not end within
27 minutes. The figures below therefore come from the resized global
placement (``3_4_place_resized.odb``), with placement parasitics at the
slow corner and ideal clocks, and they are estimates.

A budget is an external delay in ps, as the partition constraints take
it. For an input it is the arrival at the first cell inside the
partition, and for an output it is the time that the rest of the path
needs after the partition's driver (the period less the uncertainty and
the required time at that driver). Each figure is over all four lanes,
because the lane is one block.

======  =====  ===================================================  ======  ===  =====  ========  =======
level   ports  interface                                            median  90%  worst  proposed  current
======  =====  ===================================================  ======  ===  =====  ========  =======
lane    in     ``sv_credit``, ``rl_*``                              249     334  390    390       630
lane    out    ``sv_*``, ``rl_credit``                              152     313  471    480       680
lane    in     ``op_*``                                             370     785  805    810       630
lane    out    ``done_*``                                           532     827  827    830       680
lane    in     ``tb_*``                                             599     672  680    350       380
lane    out    ``tb_*``                                             547     683  980    350       380
stream  in     ``l<q>_sv_*``, ``l<q>_rl_credit``                    242     355  539    540       630
stream  out    ``l<q>_rl_*``, ``l<q>_sv_credit``                    157     237  412    420       680
stream  in     ``st_cmd_*``, ``st_reg_addr``                        260     266  313    320       630
stream  out    ``st_cmd_ready``, ``st_done_*``, ``st_reg_rd_data``  479     487  490    490       680
stream  in     ``axi_*``                                            636     649  759    490       490
stream  out    ``axi_*``                                            583     626  717    490       490
======  =====  ===================================================  ======  ===  =====  ========  =======

The proposed budget is the worst figure rounded up to 10 ps for the
interfaces between the levels. The lane's ``op_*`` and ``done_*`` ports
meet the top's lane stages, which stand near the sequencer, so lane 3
needs almost the whole cycle on that wire. Those ports must be
registered at the pin inside the lane. For the tile-buffer and AXI ports
the top's own budgets hold (330 ps and 470 ps at the top pins, plus 20 ps
for the top's wire to the partition pin straight above or below). The
flat figures there are larger, because in the flat run the first register
behind a port can stand deeper in the partition than the partitions' own
flow allows, which holds port registers at their pins.

The lane's tile-buffer budgets were later raised to 380 ps. On the
routed top (``top-route-8``) the tile-buffer inputs missed setup at SS by
43.7 ps: the top counts its 330 ps from the mean clock arrival at its own
registers, and clocks the lane's registers over its long route to the
lane's pin with the early derate, 85 ps between early and late at the
pin, while the lane counts its budget from its own mean. Lane 3's
registers also came 35.1 ps before the top's. The lane's own timing met
the input by 7.3 ps at 350 ps, behind a 152 ps hold buffer that its input
hold budget of 60 ps had put there (``top-grt-27``). That budget was set
on the first top, whose lanes came late at FF (``top-cts-15``); on the
routed top every lane comes 2 to 35 ps early at every corner, so the
inputs never arrive early and 30 ps now covers the early derate of the
top's route at FF (about 13 ps) and a lane balanced up to 15 ps late.
The outputs' hold budget rises from 30 to 45 ps, since a lane up to
35.1 ps early gives its outputs that much early, and the setup budget to
380 ps both ways: 20 ps for the top's port wire and 30 ps for a lane's
registers clocked before the top's, which ``make early-arrival`` holds
against that 50 ps margin. The lane's tile-buffer outputs had 280 ps of
setup slack at SS and 24 ps of hold slack at FF at the old budgets.

The lane's ``op_*`` and ``done_*`` budgets were later cut to 430 and
440 ps. In the flat trial synthesis had merged the four lane stages into
one set beside the sequencer. The top's global route then showed lane 3's
done path 66 ps short with one stage, wherever the placer put it
(``top-cts-8`` and ``top-cts-10`` in the run records), and the lane
itself could not meet setup and hold on its op ports within the 100 ps
that 810 ps left it. The top now keeps one op stage a lane, which stands
between the sequencer and the lane (x = 541 um for lane 3 in
``top-cts-8``), and two done stages, so each wire crosses about half the
800 um. Each new figure is half of the flat one beyond a register's
50 ps clock-to-output, plus those 50 ps, rounded up. The flat trial was
not run again with the new stages. The top's timing on the lane's views
checks the lane's own pin timing, not these budgets, so the top's
placement holds each lane's op register and first done register at the
lane's pins, where the budgets hold by construction (findings T2 and T3
of the design review).
