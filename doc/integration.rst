Integration notes
=================

Chip integration places Yorkton-ZSR as one hard block, ``zsr_top``, twice in
the GPU, once for each raster pipe. The block is a rectangle whose size is
derived in the floorplan chapter (section Top die and channels) and given by
the ``SIZE`` of its abstract. It holds four instances of the codec lane
``zsr_lane`` along its south edge and the stream unit ``zsr_stream`` against
its north edge, each a hardened partition, with the top's own logic between
them. The ports and their protocols are specified in the interface chapter.

Deliverables
------------

``make handoff`` writes the views of the base revision into
``build/handoff/base`` and ``make handoff-eco`` those of the second
revision into ``build/handoff/eco``, or into the folder that the make
variable ``HANDOFF`` names.
Each revision folder has one folder a level with the files below, where
``LEVEL`` is ``zsr_top``, ``zsr_lane`` or ``zsr_stream``.

=============================  ================================================================
file                           content
=============================  ================================================================
``LEVEL.gds``                  layout; the top's contains the partitions' layout
``LEVEL.lef``                  abstract with pins, supply pins and obstructions
``LEVEL_slow.lib``             timing model at the kit's SS libraries
``LEVEL_fast.lib``             timing model at the FF libraries
``LEVEL_typical.lib``          timing model at the TT libraries
``LEVEL.v``                    final netlist; the top's instantiates ``zsr_lane`` and
                               ``zsr_stream``, whose netlists stand in their own folders
``LEVEL_slow.spef``            extracted parasitics of the level's own wiring, for each
``LEVEL_fast.spef``            corner
``LEVEL_typical.spef``
``LEVEL_func.sdc``             functional constraints
``LEVEL_shift.sdc``            scan shift constraints
=============================  ================================================================

``MANIFEST.sha256`` in the revision folder lists the SHA-256 sum of every
file (``sha256sum -c MANIFEST.sha256``), and ``COMMIT`` names the commit
that the views were written from. The kit has one set of extraction rules,
so the three SPEF files of a level are one extraction, linked under each
corner's name.

Every view of a level is written from the same copy of that level's final
database. The partitions' abstracts and timing models are written exactly as
the top's own build writes them (``flow/zsr_top/abstract.tcl``), so the top's
views rest on the partition views that are handed off beside them. The
timing models are written one corner a session, with propagated clocks and
extracted parasitics, from the level's constraints as the flow applies them
(functional clocks, with ``scan_en`` free and timed over ten cycles)
without their driving cell. Each data input of a model carries a
``max_transition`` of 320 ps, the limit of the standard cell or partition
pin behind it. The SDC files are the level's constraints of each mode as
sign-off applies them, written out as plain SDC, so that they need nothing
from this repository.

The SRAMs (``fakeram_256x128`` in the lanes, ``fakeregfile_128x64`` in the
stream unit) are the kit's placeholder macros. They have no layout, so their
cells in the GDS are empty, and their timing models are typical-only. Every
figure that rests on them is an estimate.

Supplies and power grid
-----------------------

The block has one supply, ``VDD``, and one ground, ``VSS``. Its supply pins
are vertical M9 straps, 1.6 um wide, in VDD and VSS pairs 0.8 um apart,
twelve pairs a lane pitch (17.316 um), from the south edge of the top's
core (y = 10.8 um) to the north edge. The chip grid connects to these
straps. Inside the block they drop through M8 and M7 to the partitions' M6
supply pins and to the top's own M6 straps. M8 straps centred on the M6
bands, cut over the partitions, join the M9 pairs elsewhere
(``flow/zsr_top/pdn.tcl``, and the floorplan chapter, section Power grid).

Static IR drop is limited to 3% of the supply for each rail, counted from
the M9 pins, 1.0% inside each partition and 2.0% in the top's grid. The
drop of the chip grid up to the M9 pins is outside that budget. Each
``fakeram_256x128`` is taken at 6 mW and each ``fakeregfile_128x64`` at
3 mW.

Ports and pins
--------------

The ports, their widths and protocols, the registers and the constant
outputs are given in the interface chapter. The pins stand on three sides
(floorplan chapter, section Pins). The tile-buffer ports ``tb<q>_*`` are on
the south edge in M5, straight below the tile-buffer pins of lane ``q``.
The AXI4 ports ``axi_*`` are on the north edge in M5, over the stream unit.
The APB3 port, ``presetn``, ``pclk``, the scan ports, ``rst_n``, ``clk``, the
commands and the raster events are on the west edge in M4, in that order
from south to north, between y = 153.2 um and 203.2 um. The east edge has
no signal pin.

The tile-buffer and AXI ports are not buffered at the top. Each is joined
in M5 to its partition pin, 10.8 um (south) or 5.4 um (north) inside the
die, and the partition buffers it.

The AXI fields that never change are not ports and must be tied at the
chip, and some AXI outputs are constant 0 (interface chapter, sections
AXI4 master and Constant outputs).

Clocks, resets and scan
-----------------------

==========  ========  ==================  ============  =======================================
clock       port      functional period   shift period  domain
==========  ========  ==================  ============  =======================================
core        ``clk``   937 ps (1.067 GHz)  10 ns         everything but the APB side of the
                                                        register crossing
APB         ``pclk``  5.0 ns (200 MHz)    10 ns         APB3 slave, asynchronous to ``clk``
==========  ========  ==================  ============  =======================================

The core clock is one eighth of the LPDDR5X-8533 data rate, so the AXI4
port runs on the fabric's clock and needs no crossing. ``pclk`` is
asynchronous to ``clk`` and is crossed inside the block. The clock trees
lie inside the block, and the timing models include their delay.

The reload rate of one tile every 64 cycles assumes that the fabric returns
every read within 24 cycles (22.5 ns) of its address, and the specification's
derivation holds to 29 cycles (Latency and throughput, Fabric). With every
read returned 32 cycles after its address the rate is 67.12 cycles a tile,
which misses it, so the memory path behind the fabric must meet the 24-cycle
bound for the reload rate to hold.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
may be asserted asynchronously and are released through two-flop
synchronizers inside the block. A low pulse of ``rst_n`` of one ``clk`` cycle
or longer resets the ``clk`` domain in full. ``rst_n`` must also reset the
block's neighbours on ``clk``: the fabric port (ARESETn), the tile buffer and
the raster pipe, because AXI resets master and slave together. Tiles in
flight are lost then. While ``presetn`` alone is low, the core keeps running.

Scan shift runs both clocks at 10 ns with ``scan_en`` high. There are twelve
chains (``scan_in[11:0]``, ``scan_out[11:0]``), chains 0 to 10 on ``clk`` and
chain 11 on ``pclk``. In functional mode ``scan_en`` must be held low.

Timing budgets
--------------

The budgets are the block's external delays in ps (``constraints/zsr_top.sdc``).
Each counts from the clock edge as it reaches the block's registers, at the
register whose clock arrival is nearest their mean, which the SDC names as
the reference pin of its input and output delays. An input budget is the
latest time after that edge at which an input becomes stable at the pin,
and an output budget is the time that the logic outside needs after the
pin. Every minimum delay is 0.

=========================  ==========================================  ======  ======  =============
interface                  ports                                       input   output  clock
=========================  ==========================================  ======  ======  =============
tile buffer                ``tb<q>_*``                                 330     330     ``clk``
raster events, commands    ``rs_*``, ``cmd_*``                         420     420     ``clk``
AXI4 master                ``axi_*``                                   470     470     ``clk``
APB3 slave                 ``apb_*``                                   2,000   2,000   ``pclk``
=========================  ==========================================  ======  ======  =============

Inputs are driven by ``BUFx4_ASAP7_75t_R``, and outputs drive 4 fF, the AXI
outputs 6 fF. Uncertainty is 28 ps for setup and 8 ps for hold, and cell and
net delays are derated by 5% either way (the SRAMs by 10%).

``rst_n`` and ``presetn`` arrive 420 ps after the edge of their clock at the
port. Their only check is the recovery of the synchronizer's first stage
within one core cycle, and they have no hold check. In functional mode the
scan ports are bounded to 10 ns and have no hold check. In shift mode every
port but the clocks, ``scan_en`` included, has a budget of 3,000 ps of the
10 ns period.

M6 tracks for the GPU's buses
-----------------------------

A third of the M6 tracks over the whole block is kept for the GPU's buses
that cross it. M6 runs horizontally. The reserved tracks form horizontal
bands 1.8 um high, one in every 5.4 um, band ``k`` from
y = 5.4 k + 3.6 um to 5.4 (k + 1) um above the die's south edge, each across
the whole width of the die. Each band holds about 28 tracks at M6's pitch
of 0.064 um. No M6 wire, via or pin of any level lies in a band, and the
block's abstract obstructs M6 everywhere except in the bands
(``flow/common/m6_bands.tcl``, ``flow/handoff/band_lef.tcl``). M5 and M7 are
obstructed over the whole block, so a bus can cross it on M6 only and
cannot change layer inside it.

Revisions
---------

The base revision ships without either ECO. The second revision adds two
changes, each made as an ECO on the routed partition.

======  ==============  ===================================================================
ECO     partition       change
======  ==============  ===================================================================
ECO 1   ``zsr_lane``    The compressor also takes the raw escape when the block's plane
                        predicts a depth outside the 24-bit range at any sample. This is
                        a revision of the compressed format that awaits the driver team's
                        approval. Memory images of either revision reload correctly on
                        both, and only the compressed size differs (specification, section
                        Range escape of the second revision).
ECO 2   ``zsr_stream``  ``RAW_BLOCKS`` at APB address 0x10C, a 16-bit saturating count of
                        the raw-escape blocks of a save run, for the next stepping's
                        profiling. In the base revision 0x10C reads 0 (interface chapter,
                        section Raw-escape block count).
======  ==============  ===================================================================

Neither ECO changes a port, pin or outline, so the top's netlist, abstract,
SPEF and constraints are the same in both revisions. The partitions' views
differ, and so do the top's timing models, which are written with the
partitions' views of the same revision, and the top's GDS, which is merged
again from the top's layout with the changed partitions. ``make handoff-eco``
stops when a partition's abstract after its ECO differs from the one that
the top was built on.

Checks made by the hand-off
---------------------------

The hand-off targets fail, with a message that names the make target to
run, when a level has no final database yet. They also fail in these
cases:

* the top was built on views of a partition database other than the one
  handed off (base revision),
* the top's GDS does not hold four lanes and one stream unit equal to the
  partitions' own GDS, shape for shape,
* any band lacks its M6 blockage, or any M6 wire, via, strap or pin of a
  level, or any M6 shape of the top's abstract, lies in a band.

``make handoff-bands-bad`` runs the band check on a lane with a VDD strap
laid in a band, together with the lane's own abstract, which obstructs M6
whole, and passes only when the check rejects both.

State
-----

Neither revision is signed off. The sign-off state and the measured figures
of every level are in the README and in ``runs/``. So far the hand-off has
been run for the base revision's lane alone (``make handoff-lane``). The
stream unit and the top have no final database on the current outline yet,
and neither have the partitions of the second revision, so ``make handoff``
and ``make handoff-eco`` stop at the first database that is missing.
