Yorkton-ZSR specification
=========================

Yorkton-ZSR saves the D24S8 depth and stencil of finished 32x32 tiles to
memory and reloads them before rasterization resumes. A tile-based GPU renders
the geometry binned so far when its parameter memory overflows, so every tile
that is not finished must be written out and read back later. The application
processor carries two engines, one for each raster pipe.

The engine is built in ASAP7 at 1.067 GHz (0.937 ns). It consists of four codec
lanes, which are one hardened partition placed four times, a stream unit, which
is a second partition, and a top level that holds the tile interlock, the
command sequencer and the APB3 registers.

.. contents::
   :local:

Hierarchy
---------

=============  ============  =====================  ==============================  ================  ===================
level          module        instances              SRAMs per instance              estimated cells   starting utilization
=============  ============  =====================  ==============================  ================  ===================
codec lane     ``zsr_lane``  ``u_lane0`` to ``3``   2 x ``fakeram_256x128``         24,000            46%
stream unit    ``zsr_stream`` ``u_stream``          4 x ``fakeregfile_128x64``      19,000            50%
top            ``zsr_top``                          none                            11,000 (own)      not fixed
=============  ============  =====================  ==============================  ================  ===================

Lane ``q`` serves tile-buffer quadrant ``q``. The size parameter is ``SLOTS``
of ``zsr_top``, the number of interlock slots (32 to 96). Slot ports are 7 bits
wide whatever ``SLOTS`` is.

The first synthesis gave 54,600 cells for a lane, 71,300 for the stream unit
and 15,600 for the top's own logic at 64 slots, about 105 cells a slot. The
whole design is then about 305,000 cells, so ``SLOTS`` is set to 32, the value
that comes nearest the 126,000 cells of the requirement. Every size of the
floorplan is derived from these counts (see the floorplan chapter).

Samples, tiles and blocks
-------------------------

A sample is 32 bits: depth in bits 23:0 (unsigned) and stencil in bits 31:24.
A tile is 32x32 samples. Quadrant ``q`` covers x = 16(q mod 2) to
16(q mod 2)+15 and y = 16(q div 2) to 16(q div 2)+15. A quadrant is four 8x8
blocks. Block ``k`` of a quadrant covers the block column ``k mod 2`` and the
block row ``k div 2``.

The tile buffer holds 16 tiles. Each lane sees its quadrant of every entry as
32 beats of 256 bits. Beat ``b`` holds row ``b mod 8`` of block ``b div 8``,
and sample ``x`` of that row (x = 0 to 7 within the block) is in bits
32x+31 to 32x. The tile-buffer address is ``{tile index[3:0], beat[4:0]}``.

Compressed format
-----------------

Block coding
~~~~~~~~~~~~

Depth is coded against a plane. All depth arithmetic is modulo 2^24.

* The anchor is ``A = d(0,0)``.
* The slopes are ``sx = d(1,0) - A`` and ``sy = d(0,1) - A``.
* The prediction is ``p(x,y) = A + x*sx + y*sy``.
* The residual is ``r(x,y) = d(x,y) - p(x,y)``, read as a signed 24-bit
  number. ``r(0,0)``, ``r(1,0)`` and ``r(0,1)`` are always zero, and they are
  coded like the others.

The width class ``w`` is the smallest value from 0 to 16 for which every
residual of the block lies in -2^(w-1) to 2^(w-1)-1 (for w = 0, every residual
is zero). When no such value exists the block takes the raw escape, in which
every depth is stored as 24 bits and no plane is stored. Because the planes and
residuals of a width-16 block need fewer words than the raw escape, packing is
never longer than raw, and the raw escape is taken only for width.

The decoder rebuilds ``d(x,y) = p(x,y) + sign_extend(r(x,y))`` modulo 2^24. A
plane whose prediction leaves the 24-bit range is coded and rebuilt exactly,
because both sides wrap.

Stencil is constant when all 64 stencil values of the block are equal, and raw
otherwise.

Block header
~~~~~~~~~~~~

Each block has a 16-bit header.

=======  ===========  ===========================================================
bits     field        meaning
=======  ===========  ===========================================================
4:0      depth_code   0 to 16: plane with residual width ``w`` = depth_code.
                      24: raw escape. The compressor writes no other value. The
                      decoder reads 17 to 23 and 25 to 31 as the raw escape,
                      with the raw escape's length.
5        stencil_raw  1: stencil stored row by row. 0: stencil constant.
7:6      reserved     written as 0, ignored
15:8     stencil      the constant stencil value, 0 when stencil_raw is 1
=======  ===========  ===========================================================

Block payload
~~~~~~~~~~~~~

The payload of a block is a bit string, numbered from bit 0.

* A plane block starts with the anchor in bits 23:0, ``sx`` in bits 47:24 and
  ``sy`` in bits 71:48. A raw block has no plane.
* Rows y = 0 to 7 follow, each ``R`` bits long. A row holds the eight depth
  fields, field ``x`` at row offset ``x*W``, then, when stencil is raw, the
  eight stencil bytes at row offset ``8*W + 8x``. ``W`` is ``w`` for a plane
  block and 24 for a raw block, so ``R = 8W`` or ``8W + 64``. A plane depth
  field is the low ``w`` bits of the residual. A raw depth field is the
  sample's depth.

The payload length is ``L = P + 8R``, where ``P`` is 72 for a plane block and
0 for a raw one. A block occupies ``ceil(L/128)`` words of 128 bits. Bit ``i``
of the payload is bit ``i mod 128`` of word ``i div 128``, and the unused bits
of the last word are zero. A block takes 1 to 16 words. Every block starts on a
word boundary.

=============================================  ========  =======
block                                          bits      words
=============================================  ========  =======
exact plane, constant stencil (w = 0)          72        1
plane w = 8, constant stencil                  584       5
plane w = 16, constant stencil                 1,096     9
raw depth, constant stencil                    1,536     12
raw depth, raw stencil                         2,048     16
=============================================  ========  =======

Quadrant payload and send order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A lane sends the blocks of its quadrant shortest first, so that the blocks
that finish a reload are the ones that rebuild fastest. The send order sorts
the blocks by word count, and blocks of equal count by block index. Both sides
derive the order from the four block headers alone. A quadrant's payload is its
blocks' words in send order, ``words_q`` words in all (4 to 64).

The quadrant's words travel in beats of two: beat ``j`` of lane ``q`` holds
word ``2j`` in bits 127:0 and word ``2j+1`` in bits 255:128. When ``words_q``
is odd, bits 255:128 of the last beat are zero. Lane ``q`` has
``n_q = ceil(words_q / 2)`` payload beats (2 to 32).

Tile layout in memory
~~~~~~~~~~~~~~~~~~~~~

A tile at byte address ``T`` (32-byte aligned) is a header beat at ``T``
followed by ``N = n_0 + n_1 + n_2 + n_3`` payload beats at ``T + 32(t+1)``,
t = 0 to N-1. The header beat holds the header of block ``k`` of lane ``q`` in
bits ``16(4q+k)+15`` to ``16(4q+k)``, in natural block order. A tile takes at
most 129 beats (4,128 bytes). Its compression ratio is 4,096 bytes over
``32(N+1)`` bytes, so a 2:1 tile has N = 63.

Payload beat ``t`` belongs to the lane that the even interleave picks at step
``t``. Each lane's beats appear in order. The interleave is a smooth weighted
round robin over the four lengths:

.. code-block:: text

   cur[0..3] = 0
   for t in 0 .. N-1:
       cur[q] += n_q for every lane q
       pick the lane with the largest cur (ties: the lowest index)
       cur[pick] -= N

Each lane is picked exactly ``n_q`` times, and after any step ``t`` lane ``q``
has been picked less than one beat away from its even share ``t*n_q/N``. The
save and the reload side compute the same sequence from the header beat.

Bursts
~~~~~~

A tile is written as one sequence of ``N+1`` beats and read as a one-beat
header read followed by the ``N`` payload beats. Each sequence is cut into
INCR bursts at every 512-byte boundary, so a burst has at most 16 beats and
never crosses a 4 KB boundary. All beats are 32 bytes with every strobe set.

Writes use AXI ID 0. All reads of one tile, header and payload, use one read
ID, so they return in order. Consecutive reload tiles take IDs 0, 1, 2, 3, 0 and
so on, so the header read of a later tile can pass the payload of an earlier
one. At most four reload tiles are in the stream unit at once.

Operation
---------

Commands
~~~~~~~~

A command is a save or a reload of one tile. It names a slot, a tile-buffer
entry and a memory address. Commands are accepted into a queue of eight and
are started in arrival order. Started commands run concurrently, and each ends
with one ``cmd_done`` event that repeats its op and slot.

A save of slot ``s``:

#. waits at the head of the queue until the fragment count of ``s`` is zero
   and the hazard rules below allow it,
#. is sent to the four lanes and the stream unit, after which the next command
   may start,
#. ends when every B response of the tile is back.

A reload of slot ``s``:

#. waits at the head of the queue until the hazard rules allow it,
#. is sent to the four lanes and the stream unit,
#. releases ``s`` to the rasterizer (``rs_release_valid``) when every lane has
   written its quadrant to the tile buffer and every read beat has returned.
   The same cycle gives its ``cmd_done``.

A command that names a slot of ``SLOTS`` or above does nothing. It ends when
it reaches the head of the queue, without waiting for any hazard rule, with
``cmd_done_error`` set, and it sets error bit ``slot_range``.

At most one ``cmd_done`` is given a cycle. A reload's ``cmd_done`` comes in the
cycle of its release, so when a save ends in the same cycle, the save's
``cmd_done`` waits.

Save path
~~~~~~~~~

Each lane reads its quadrant of the named entry in beat order and compresses
it block by block into one half of its staging memory, while it sends the
previous quadrant from the other half. Once the last block's width class is
known, the lane sends the four block headers on ``sv_hdr``, and then its
payload words on ``sv_data`` in send order, under credit from the stream
unit. The lane reports
``done`` (save) when it has read the last beat of the quadrant, after which the
entry may be overwritten.

The stream unit takes the headers of all four lanes for the oldest save, writes
the header beat, and then writes the payload beats in interleave order. The
save ends when every B response is back. Saves overlap, so the header beat of
one tile follows the last payload beat of the previous one without a gap.

Reload path
~~~~~~~~~~~

The stream unit reads the header beat, sends each lane its four block headers
on ``rl_hdr`` in block order, and reads the payload. A beat that arrives in
tile order goes to its lane at once. A beat of a later tile waits in the
reorder buffer (128 entries of 256 bits in four ``fakeregfile_128x64``). The
payload reads of a tile that is not the oldest in the stream unit are issued
only once reorder-buffer entries for all its beats are reserved. The oldest
tile needs none, because its beats always arrive in order and pass straight
through. Header beats are kept in registers of their own. The reorder buffer
therefore never fills with beats that wait for an older tile, and the read
channel never waits on an entry that only a later beat could free.

Each beat goes to its lane as two words, under credit. The lane keeps reload
words in a flop FIFO ahead of its decoder and never writes them into the
staging halves, so a save and a reload can run in the same lane at full rate.
The decoder unpacks one row a cycle, rebuilds it and writes eight samples to
the tile buffer. The lane reports ``done`` (reload) once the tile buffer has
accepted all 32 beats of the quadrant.

Interlock
~~~~~~~~~

The interlock keeps one fragment counter of 12 bits for each slot. While the
registered ``rs_ready`` is high it takes one issue event and one retire event
each cycle, each naming a slot. Every counter has its own increment and
decrement logic, and an updated count is visible to the sequencer and the
registers in the next cycle. The two events may name the same slot in one
cycle. The count then does not change and neither ``retire_zero`` nor
``issue_max`` is set, although ``issue_held`` still is when the slot is held.

Each of these sets a sticky bit in register ``ERROR``, and the counter holds at
its limit:

* a retire of a slot whose count is zero (``retire_zero``; the count stays 0),
* an issue to a slot whose count is 4,095 (``issue_max``; the count stays
  4,095),
* an issue to a slot with a save pending or a reload not yet released
  (``issue_held``; the issue is still counted),
* an event that names a slot of ``SLOTS`` or above (``slot_range``; ignored).

A save is pending from its acceptance until its ``cmd_done``. A reload holds
its slot from its acceptance until its release.

Hazard rules
~~~~~~~~~~~~

A started command is in flight until its ``cmd_done``. The command at the head
of the queue starts only when none of these holds.

====  =======  ===================================================================
rule  head     waits while an earlier command in flight
====  =======  ===================================================================
H1    save     is a reload into the same tile-buffer entry that has not landed in
               every lane (the save would read data still being written)
H2    save     is a reload from the same address whose read beats have not all
               returned (the save's data could land between the header read and
               the payload reads)
H3    save     is a save to the same address (two writes to one tile)
H4    reload   is a save to the same address that has not ended (the reload
               would read old data)
H5    reload   is a save of the same tile-buffer entry that some lane has not
               finished reading (the reload would overwrite data still to be
               saved)
H6    any      would leave a lane with more than two saves or three reloads
               between start and lane ``done``, or the stream unit without a
               free command place (``st_cmd_ready`` low)
====  =======  ===================================================================

A save additionally waits until its slot's count is zero. Addresses compare in
full (bits 39:5).

Clocks, resets and modes
------------------------

=========  ========  ========  ========  ===================================
clock      port      func      shift     domain
=========  ========  ========  ========  ===================================
``clk``    ``clk``   0.937 ns  10 ns     everything but the APB interface
``pclk``   ``pclk``  5.0 ns    10 ns     APB3 slave, asynchronous to ``clk``
=========  ========  ========  ========  ===================================

The modes are ``func`` and ``shift`` (``scan_en`` = 1). Uncertainty is 28 ps
for setup and 8 ps for hold in both modes.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously and released through a two-flop synchronizer in
``zsr_top``. All other flops reset synchronously from the synchronizer's
output, because no ASAP7 scan flop has an asynchronous reset. Each partition
receives its reset on its ``rst_n`` port from a two-flop stage of its own,
cleared asynchronously by the synchronized core reset, so every partition
leaves reset two cycles after the top's own logic. The register stages
between the sequencer and each lane take that lane's reset.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` is also the reset of this block's neighbours on ``clk``: the fabric
port's ARESETn, the tile buffer and the raster pipe, because AXI resets master
and slave together. Tiles in flight are lost, and the memory areas they were
writing hold undefined data. From the first ``clk`` edge after ``rst_n`` falls
until the first edge after the synchronizer releases, every valid and ready
output of the ``clk`` domain is low, ``rs_ready`` included. The command queue,
the counters and the error bits are cleared. APB accesses to ``clk``-domain
registers in this time end with PSLVERR. An APB access already in progress
when the reset arrives ends with PSLVERR, and it may or may not have taken
effect.

APB reset alone
~~~~~~~~~~~~~~~

While ``presetn`` is low the core keeps running and commands are still
accepted. ``pready`` and ``pslverr`` are low. An access cut by the reset may or
may not take effect in the core, and is never performed twice.

Register crossing
~~~~~~~~~~~~~~~~~

An APB access to a ``clk``-domain register crosses through a four-phase level
handshake that idles with both levels at 0. The APB side holds address, write
data and direction in registers that no reset clears, then raises ``req``. The
core side performs the access once when it sees ``req`` high and ``ack`` low,
holds the read data and error in registers, and raises ``ack``. The APB side
ends the access when it sees ``ack``, then lowers ``req``, and the core side
lowers ``ack`` when it sees ``req`` low.

After either reset a side starts nothing until it has seen the other side's
level at 0. A core side that leaves reset and sees ``req`` still high answers
``ack`` with an error and performs no access, so an access that met a core
reset ends with PSLVERR and is never replayed. An APB side that leaves reset
starts its next access only after ``ack`` has fallen, so no access is ever
started from stale levels. Two-flop synchronizers carry ``req``, ``ack`` and
the core's reset state. Address, data and results are held stable while the
other side samples them.

Latency and throughput
----------------------

Save and reload each sustain one tile every 64 cycles at 2:1 compression, with
uneven quadrants and with one raw quadrant among the four. The AXI W or R
channel is then busy on every cycle, and no unit holds it idle between tiles.

Release latency is measured from the tile's last R beat at the top pins to
``rs_release_valid``, without contention. The allocation is:

================================================  ======
stage                                             cycles
================================================  ======
R input register, in-order bypass                 2
beat to lane as two words, boundary registers     4
lane FIFO to decoder window                       1
unpack and rebuild pipeline                       3
rows still to emit after the last word, at most   8
tile-buffer write register                        1
landed, two done stages, release register         4
total                                             23
================================================  ======

The row count holds because the longest blocks are sent last, so the rows of
the last block are rebuilt while its words arrive, and because a lane's data
arrives no faster than its rows can be written. This is the case for
tiles compressed up to about 4:1. A denser tile, such as a cleared one, lands
in a few beats, and the tile-buffer write port then needs 32 cycles a quadrant
after the data. Such a tile cannot meet 24 cycles with this port. Its figure is
measured separately as ``release_latency_dense_cycles`` and stays listed as an
open item against the latency requirement.

Scan and clock gating
---------------------

Every flop but the synchronizers is a scan flop. Each partition declares its
scan ports in its RTL with the outputs tied low, and the flow replaces and
stitches its flops. A lane and the stream unit each have two chains. The top
routes the partition chains to its own ports and has one chain of its own in
each clock domain. Chains never end on a synchronizer's first stage.

Every clock gate is an ``ICGx*`` cell behind the wrapper ``zsr_clock_gate``,
with its test enable tied to ``scan_en``.

Verification
------------

A Python reference model (``model/``) encodes and decodes tiles, computes the
interleave and the bursts, and writes the testbench's vectors. Two Murphi
models check the slot protocol and the reorder buffer. The self-checking
top-level testbench is written from this specification and the model. The
partitions are tested where they stand, through the top bench.
