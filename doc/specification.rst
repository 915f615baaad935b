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

=============  ==============  =====================  ==============================  =============  ===================
level          module          instances              SRAMs per instance              planned cells  starting utilization
=============  ==============  =====================  ==============================  =============  ===================
codec lane     ``zsr_lane``    ``u_lane0`` to ``3``   2 x ``fakeram_256x128``         55,000         46%
stream unit    ``zsr_stream``  ``u_stream``           4 x ``fakeregfile_128x64``      73,000         50%
top            ``zsr_top``                            none                            11,700 (own)   not fixed
=============  ==============  =====================  ==============================  =============  ===================

Lane ``q`` serves tile-buffer quadrant ``q``. The size parameter is ``SLOTS``
of ``zsr_top``, the number of interlock slots (32 to 96). Slot ports are 7 bits
wide whatever ``SLOTS`` is.

The requirements estimate 24,000 cells for a lane, 19,000 for the stream unit
and 11,000 for the top's own logic, about 126,000 cells in all. The first
synthesis gave 54,600 cells for a lane, 71,300 for the stream unit and 15,600
for the top's own logic at 64 slots, about 105 cells a slot, so ``SLOTS`` is
set to 32, the accepted value that comes nearest the requirements' total. At
32 slots the flow's synthesis then gave 54,600 cells for a lane, 72,681 for
the stream unit and 11,579 for the top's own logic, and the planned cells
above are these counts rounded up. Every size of the floorplan is derived from
the planned counts (see the floorplan chapter).

The RTL of commit ``c7161e3`` synthesizes to 54,600 cells for a lane, 63,355
for the stream unit and 15,997 for the top's own logic (``top-place-6``). The
stream unit is smaller mostly in its distributors, whose word places now take
a fixed half of the beat through clock gates instead of either half through
multiplexers. The top's own logic exceeds its planned 11,700 cells by 4,297
(37%), because saves and reloads are now held in two queues of eight, and
each queued command counts the commands of the other op ahead of it. The
planned cells are left as they are. The locked cell limits are twice the
planned cells of the partitions (110,000 and 146,000) and 22,000 for the top,
and the project's cell check holds every level to twice its planned cells
(23,400 for the top). The top is within both, 6,003 cells below the locked
22,000. The whole design is about 297,800 cells, 2.4 times the requirements'
estimate. The difference is flops that the format and the links need, listed
by unit below.

Cells by unit
~~~~~~~~~~~~~

The counts come from synthesis of each level with Yosys 0.69 on the RTL of
commit ``c7161e3``, through the flow's own synthesis scripts and settings
(the LVT, RVT and SLVT libraries at SS, no adder map, ``abc`` with the speed
script at 937 ps and the flow's list of excluded cells). Each level is
synthesized twice, flat as in the flow and with every module kept. A row
counts all instances of the module in its level, without the modules that it
instantiates, which have rows of their own. Macros and partitions are not
counted. The tables are printed by ``make unit-cells``.

A module boundary costs cells, so the flat synthesis differs from the sum of
the rows:

===========  ============  ============  ===============  ==================
level        flops, flat   flops, rows   cells, flat      cells, rows
===========  ============  ============  ===============  ==================
lane         12,430        12,470        54,600           65,255 (+19.5%)
stream unit  14,037        14,061        63,355           69,561 (+9.8%)
top (own)    2,507         2,507         15,860           17,021 (+7.3%)
===========  ============  ============  ===============  ==================

The flat counts of the lane and the stream unit are the flow's own. The top
is synthesized with its partitions as black boxes made from their RTL, which
gives 15,860 cells. The flow's top synthesis also passes the partitions'
Liberty views to ``abc``, which maps the same logic into 15,997 cells (0.9%
more). Inverters are the largest part of the excess of the rows (6,374 cells
in the lane, 2,475 in the stream unit and 795 in the top). The library's only
flop that has a scan twin, ``DFFHQNx1``, has an inverted output, and a port
keeps the inverter that a flat netlist folds into the logic on the other
side. The rows therefore show where the cells are, and the flat counts remain
the sizes of the levels.

================================  =========  ======  ======  =============================================
``zsr_lane``                      instances  flops   cells   function
================================  =========  ======  ======  =============================================
``zsr_lane``                      1          9       33      op register, done events
``zsr_lane_save``                 1          141     618     staging write register, SRAM selects
``zsr_tb_reader``                 1          299     760     tile-buffer read requests, read data register
``zsr_save_row_buffer``           1          4,096   11,226  rows of the two blocks in compression
``zsr_compressor``                1          1,569   9,059   plane, predictions, residuals, headers
``zsr_compress_width``            1          57      520     width class of each block
``zsr_packer``                    1          793     5,315   pack items, residuals from the buffered rows
``zsr_pack_row``                  1          271     3,086   depth fields of a row at their width
``zsr_pack_shifter``              1          387     2,976   row aligned behind the partial word
``zsr_pack_merge``                1          392     2,373   staging words
``zsr_save_sender``               1          899     5,320   quadrant descriptors, send order, save link
``zsr_staging_ram``               2          0       0       wrapper of one ``fakeram_256x128``
``zsr_lane_reload``               1          0       0       reload path wiring
``zsr_reload_fifo``               1          1,554   7,361   reload word FIFO, decoder window, credits
``zsr_reload_headers``            1          266     1,640   block headers, block sequence
``zsr_unpack``                    1          599     5,839   funnel shift, depth and stencil fields
``zsr_rebuild``                   1          603     2,089   plane, predictions, samples
``zsr_rebuild_adder``             26         0       4,966   24-bit adders of the rebuild
``zsr_tb_writer``                 1          535     2,044   tile-buffer write register and skid
``zsr_clock_gate``                30         0       30      clock gate wrapper
total                                        12,470  65,255
================================  =========  ======  ======  =============================================

================================  =========  ======  ======  =============================================
``zsr_stream``                    instances  flops   cells   function
================================  =========  ======  ======  =============================================
``zsr_stream``                    1          41      109     command register, done events
``zsr_merge_buffer``              4          6,544   34,188  save link input, header places, word FIFO
``zsr_stream_save``               1          692     4,358   tile setup, pick queue, W beats and pops, B
``zsr_tile_words``                2          0       1,258   lane word counts from a header beat
``zsr_interleave``                2          518     5,204   even interleave, one for each direction
``zsr_stream_w_slice``            1          780     3,933   three W places read in turn
``zsr_stream_slice`` (48 bits)    1          102     497     two AW places read in turn
``zsr_stream_reload``             1          1,320   7,526   AR, R input, header beats, reorder control
``zsr_stream_slice`` (50 bits)    1          106     515     two AR places read in turn
``zsr_rob_ram``                   1          0       1       four ``fakeregfile_128x64``
``zsr_distrib_lane``              4          3,920   11,760  gated word places, block headers, reload link
``zsr_stream_regs``               1          38      174     register read port
``zsr_clock_gate``                38         0       38      clock gate wrapper
total                                        14,061  69,561
================================  =========  ======  ======  =============================================

================================  =========  ======  ======  =============================================
``zsr_top`` (own logic)           instances  flops   cells   function
================================  =========  ======  ======  =============================================
``zsr_top``                       1          3       29      stream done register, port buffers
``zsr_interlock``                 1          20      166     event registers, error bits
``zsr_slot_counter``              32         384     3,552   fragment counter of one slot
``zsr_cmd_queue``                 1          1,017   5,808   save and reload queues, head registers
``zsr_sequencer``                 1          792     5,246   hazard rules, saves and reloads in flight
``zsr_lane_stage``                4          40      120     op and done stages of one lane
``zsr_apb_slave``                 1          65      373     APB3 slave on ``pclk``
``zsr_apb_core``                  1          96      1,314   registers on ``clk``, crossing handshake
``zsr_event_counter``             2          70      360     save and reload done counters
``zsr_reset_sync``                7          14      35      reset synchronizers and partition stages
``zsr_sync2``                     3          6       18      two-flop synchronizers
total                                        2,507   17,021
================================  =========  ======  ======  =============================================

Buffers
~~~~~~~

Every register array that holds data for longer than one pipeline stage is
listed below, with the reason for its depth. Counts are for one level, so a
lane's figures repeat four times in the design.

.. list-table::
   :header-rows: 1
   :widths: 24 10 22 44

   * - register (module)
     - bits
     - holds
     - depth and reason
   * - ``g_row[*].row_data`` (``zsr_save_row_buffer``)
     - 16 x 256
     - sample rows of two blocks, as read
     - Two blocks. A block's width class is known about seven cycles after
       its last row enters the compressor, and only then can the block be
       packed, so one block waits for the packer while the reader fills the
       other. With one block the packer would wait that long in every block,
       and a raw quadrant, whose 64 words need the staging port on every
       cycle of a tile, would miss the save rate.
   * - ``plane_store0/1``, ``first_row_store0/1``, ``header_store0/1``
       (``zsr_compressor``)
     - 2 x 216
     - plane, low 16 bits of the row-0 predictions and header of a buffered
       block
     - One set for each block of the row buffer.
   * - ``window`` (``zsr_pack_merge``)
     - 376
     - the partial staging word and the next row
     - A row of up to 256 bits behind up to 15 bytes of partial word.
   * - ``header``, ``words``, ``start``, ``order_*``, ``total``
       (``zsr_save_sender``)
     - 668
     - block headers, word counts and word addresses of each staging place
     - Four staging places, two in each SRAM half, so that the packer can
       start a quadrant in a half while the sender reads the last words of
       the one before. The headers leave on ``sv_hdr`` and the words follow
       in send order.
   * - ``u_half0``, ``u_half1`` (``fakeram_256x128``)
     - 2 x 128 words used of 256
     - compressed words of two places in each half
     - 64 words a place, the length of a raw quadrant. Words 128 to 255 of
       each half are never addressed.
   * - ``g_entry[*].entry_word`` (``zsr_reload_fifo``)
     - 8 x 128
     - reload words ahead of the decoder
     - Eight, the credits that the stream unit starts with for the link. They
       cover its credit loop, so a raw quadrant arrives at one word a cycle.
       Reload words never enter the staging halves, which a save can need on
       every cycle.
   * - ``window_word0`` to ``2`` (``zsr_reload_fifo``)
     - 3 x 128
     - the decoder window
     - A row of up to 32 bytes that starts at any byte of a word spans three
       words.
   * - ``code_store``, ``stencil_store`` (``zsr_reload_headers``)
     - 12 x 14
     - block headers of three quadrants
     - The quadrant being rebuilt and up to two more, whose headers the
       stream unit sends ahead of their words.
   * - ``out_data``, ``skid_data`` (``zsr_tb_writer``)
     - 2 x 256
     - the tile-buffer write register and one row that arrives after
       ``tb_wr_ready`` falls
     - One row, because the decoder stops on the registered skid state rather
       than on ``tb_wr_ready``.
   * - ``head_part``, ``next_part``, ``bank_even``, ``bank_odd``
       (``zsr_merge_buffer``)
     - 4 x 10 x 128
     - save words of one lane, the two oldest in registers of their own
     - Ten: the six-cycle credit loop and four more words, which a raw
       quadrant needs to keep its share of W busy.
   * - ``places`` (``zsr_merge_buffer``)
     - 4 x 8 x 16
     - block headers of one lane
     - Two quadrants, the most a lane sends ahead of its words.
   * - ``entry_addr``, ``entry_beats``, ``entry_bursts`` (``zsr_stream_save``)
     - 8 x 47
     - saves in the stream unit, from the command to the last B response
     - Eight. Rule H6 keeps at most four saves in the unit, so a save place
       is always free and ``st_cmd_ready`` never falls for want of one. Five
       would do, and eight keep the pointers binary.
   * - ``stage_header`` (``zsr_stream_save``)
     - 256
     - the header beat of the tile in setup, from its setup until the beat is
       on W
     - One. The next tile's setup starts two cycles after the beat, over 60
       cycles before a 2:1 tile needs its own header beat.
   * - ``entry`` (``zsr_stream_w_slice``)
     - 3 x 257
     - the W beat and two beats behind it, read in turn
     - Three, so that the room for the next cycle's beat is known from
       registers. ``wvalid`` is a register, and ``wready`` reaches only the
       pointers, the count and ``wvalid``, never the data registers, so its
       hold repair costs no setup on the bus.
   * - ``r_data`` (``zsr_stream_reload``)
     - 2 x 256
     - R beats
     - Two places, so that ``rready`` is a register.
   * - ``g_entry[*].headers`` (``zsr_distrib_lane``)
     - 4 x 4 x 64
     - the lane's four block headers of each reload tile
     - Four, one for each read ID and reload place. Each distributor keeps its
       own 64 bits of every header beat and sends its block headers from here,
       up to a tile ahead of its words.
   * - ``u_rob_ram`` (4 x ``fakeregfile_128x64``)
     - 128 x 256
     - payload beats of later tiles
     - 128 beats, the payload of the longest tile, so that any tile can
       reserve its entries.
   * - ``g_word[*].word`` (``zsr_distrib_lane``)
     - 4 x 4 x 128
     - reload words of one lane
     - Two beats, so that the next beat is taken while the previous beat's
       second word leaves on the link. A beat that holds a single word for
       the lane still takes a whole place.
   * - ``save_*``, ``reload_*`` (``zsr_cmd_queue``)
     - 2 x 8 x 53
     - accepted saves and accepted reloads, a queue for each
     - Eight in each, because the eight accepted commands may all be of one
       op (see Commands). A save waits at the head until its slot drains, and
       the queues take the commands behind it. The depth is not derived from
       a rate.
   * - ``save_*`` (``zsr_sequencer``)
     - 8 x 54
     - saves from their start until their ``cmd_done``
     - A save stays until its ``cmd_done`` and every lane's ``done``, for
       rules H1 to H5. At most four saves are in the stream unit (rule
       H6), and how many of the other four entries are ever used has not
       been measured.
   * - ``reload_*`` (``zsr_sequencer``)
     - 4 x 53
     - reloads from their start until their release
     - Four, the stream unit's reload places.
   * - ``count`` (``zsr_slot_counter``)
     - 32 x 12
     - fragment counts
     - One counter for each of the ``SLOTS`` slots.

No buffer holds a block on the reload side. Block headers arrive before their
words, and the decoder rebuilds one row a cycle from its window, so the
reload path of a lane holds at most the eight-word FIFO, the window and one
row in each pipeline stage. The other 4,810 flops of a lane, 3,389 of the
stream unit and 569 of the top are pipeline registers that hold one row, word
or beat for one stage, port registers, counters and control state.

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

Range escape of the second revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rules above are those of the base revision, which ships without the range
escape. The second revision (ECO 1) adds one rule: a block also takes the raw
escape when its plane predicts a depth outside 0 to 2^24-1 at any sample of
the block.

For this test ``sx`` and ``sy`` are read as signed 24-bit numbers (-2^23 to
2^23-1) and the prediction ``A + x*sx + y*sy`` is computed without the
modulo. The prediction is linear in x and y, so it is extreme at the corners
of the block, and the block takes the raw escape when any of ``A + 7*sx``,
``A + 7*sy`` and ``A + 7*sx + 7*sy`` lies below 0 or above 2^24-1. The
corner (0,0) is ``A`` itself and always lies in range. The test is made on
the whole plane once row 1 has fixed ``sy``, and the lane takes it when
row 7 of the block enters the compressor.

Such a block is written exactly as one that no width class holds:
depth_code 24 in header bits 4:0, no plane, and 24-bit depth fields. Its
stencil fields and the header's other bits are the same in both revisions,
and a block whose plane stays in range is coded alike in both. The decoder
is unchanged, because it rebuilds both a wrapping plane and a raw block
exactly, so memory images of either revision reload correctly. Only the
compressed size differs: a block that takes the escape grows to 12 or 16
words.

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
so on, from 0 after a core reset. The header read of a later tile can
therefore pass the payload of an earlier one. At most four reload tiles are
in the stream unit at once.

Operation
---------

Commands
~~~~~~~~

A command is a save or a reload of one tile. It names a slot, a tile-buffer
entry and a memory address. Up to eight commands are accepted. Saves and
reloads queue apart, and each queue starts its commands in arrival order.
Started commands run concurrently, and each ends with one ``cmd_done`` event
that repeats its op and slot.

Between the two queues, arrival order holds with one exception. When rule H6
alone holds the earlier of the two heads, which rules H1 to H5 allow and, for
a save, whose slot has drained, the later head may start first, provided that
no command that it passes names its slot, its tile-buffer entry or its
address. A command that meets an earlier queued command of the other op in
this way never starts before it. A head is in turn when it is the earlier of
the two or may pass the earlier one. A save at the head that waits for its
slot to drain or for rules H1 to H5 therefore holds every later reload. When
both heads may start in the same cycle, the reload starts first. Commands
that name one slot, entry or address start in arrival order, which is the
order that the hazard rules and the interlock assume.

A save of slot ``s``:

#. waits at the head of the save queue until the fragment count of ``s`` is
   zero, the hazard rules below allow it and it is in turn,
#. is sent to the four lanes and the stream unit, after which the next command
   may start,
#. ends when every B response of the tile is back.

A reload of slot ``s``:

#. waits at the head of the reload queue until the hazard rules allow it and
   it is in turn,
#. is sent to the four lanes and the stream unit,
#. releases ``s`` to the rasterizer (``rs_release_valid``) when every lane has
   written its quadrant to the tile buffer and every read beat has returned.
   The same cycle gives its ``cmd_done``.

A command that names a slot of ``SLOTS`` or above does nothing. It ends when
it reaches the head of its queue and is in turn, without waiting for any
hazard rule, with ``cmd_done_error`` set, and it sets error bit
``slot_range``.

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

Each staging half has one port. The packer may start a quadrant in a half
while the sender still has up to seven words of the previous quadrant there.
Each of those reads takes the port from the packer's writes, and the pack
pipeline holds for that cycle, so a sender that waits for credits costs the
packer only the cycles of its own reads.

The stream unit takes the headers of all four lanes for the oldest save, writes
the header beat, and then writes the payload beats in interleave order. The
save ends when every B response is back. Saves overlap, so the header beat of
one tile follows the last payload beat of the previous one without a gap.

Each lane's merge buffer keeps its two oldest words in registers of their own.
The save engine decides a cycle ahead whether the next W beat goes and which
words it takes, from its own count of each lane's words and the room in the
three-place W register, and gives each merge buffer its pop in a register. A
W beat can therefore be formed from registers on every cycle, and no path with
logic at both ends crosses more than about half the unit. The lane word counts
are taken a cycle after the header beat and the W head loads from the pick
queue alone, which adds two cycles before a save's first W beat and leaves the
rate unchanged.

Reload path
~~~~~~~~~~~

The stream unit reads a tile's header beat as soon as the reload arrives,
sends each lane its four block headers on ``rl_hdr`` in block order, and reads
the payload. Payload reads are addressed one tile at a time, the oldest tile
whose header beat has returned first, and only while the read beats
outstanding leave room for a burst below the limit given in Latency and
throughput. The next tile is chosen when the tile before has all its payload
addressed, or when a header is taken while none is waiting, among the tiles
whose header has been taken by then. Its first burst then waits for room.
Header reads are never held back. A beat that
arrives in tile order goes to its lane at once. A beat of a later tile waits in
the reorder buffer (128 entries of 256 bits in four ``fakeregfile_128x64``).
The payload reads of a tile that is not the oldest in the stream unit are
issued only once reorder-buffer entries for all its beats are reserved. The
oldest tile needs none, because its beats always arrive in order and pass
straight through. Header beats never enter the reorder buffer. The reorder
buffer therefore never fills with beats that wait for an older tile, and the
read channel never waits on an entry that only a later beat could free.

The first beat of the next tile is read from the reorder buffer in the cycle in
which the last beat of a tile leaves it, so the lanes see no gap between tiles.
A lane that holds a raw quadrant needs its link on all 64 cycles of a tile, and
a gap of one cycle at each tile boundary would cost it one cycle a tile.

The four distributors stand above their lanes, up to 250 um from the reorder
buffer, so every path between a distributor and the centre has its logic at
one end, except for one gate in front of the distributor's push registers. A
beat for a lane, from the reorder buffer or straight from R, is registered
beside the buffer and written into the distributor's FIFO one cycle later,
through clock gates whose enables the distributor registers when the beat is
pushed. Each distributor keeps its part of every header beat and the lane's
word count of every tile, and selects its block headers locally. It reports
its FIFO room in registers, counting a place as free when its last word leaves
in that cycle, and the centre takes off the beat that it pushed in the cycle
before. Every compare of a tile pointer with the allocation pointer is
registered from both pointers' next values. The stage adds one cycle to the
release latency and to the header chain in Latency and throughput.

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
its slot from its acceptance until its release. An issue in the cycle of the
command's acceptance, ``cmd_done`` or release may or may not set
``issue_held``.

Hazard rules
~~~~~~~~~~~~

A started command is in flight until its ``cmd_done``. The command at the head
of a queue starts only when none of these holds. The rules are checked against
every command in flight, including a later one that started first, which can
never meet the head on a slot, entry or address (see Commands).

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
               free command place (``st_cmd_ready`` low). A save also waits
               while four saves are between start and the stream unit's
               ``st_done``
====  =======  ===================================================================

A save additionally waits until its slot's count is zero. Addresses compare in
full (bits 39:5). Two reloads into one tile-buffer entry write it in command
order, so the later reload's data remains.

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
output of the ``clk`` domain is low, ``rs_ready`` included. Raster events and
commands are taken from the fourth rising ``clk`` edge after ``rst_n`` rises,
the tile-buffer and AXI ports two edges later. The command queue, the counters
and the error bits are cleared.

An APB access to a ``clk``-domain register that finds the core in reset waits
up to four ``pclk`` cycles for the core to leave reset. It is then performed
and ends with OKAY, or ends with PSLVERR without effect if the core is still
in reset. An access in progress when the reset arrives is performed at most
once, before or after the reset, and ends with OKAY only if it was performed.
After PSLVERR it may or may not have taken effect.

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
loads the read data into a register in the cycle that raises ``ack``, and
loads it again only for the next access that it performs. The APB side ends
the access when it sees ``ack``, then lowers ``req``, and the core side
lowers ``ack`` when it sees ``req`` low. The core side raises ``ack`` only for
an access that it has performed, and the APB side alone decides PSLVERR.

After either reset a side starts nothing until it has seen the other side's
level at 0. A core side that leaves reset and sees ``req`` still high neither
performs nor answers the access, and holds its reset state low until ``req``
falls, so an access that met a core reset is never replayed. The APB side
ends such an access with PSLVERR when it sees the reset state low. An
``ack`` raised just before the reset can still reach the APB side first, and
it then ends the access with OKAY and the read data of that access, because
the register holds them until ``req`` has fallen and risen again. An APB side
that leaves reset starts its next access only after ``ack`` has fallen, so no
access is ever started from stale levels. Two-flop synchronizers carry
``req``, ``ack`` and the core's reset state. Address, data and results are
held stable while the other side samples them.

Latency and throughput
----------------------

Save and reload each sustain one tile every 64 cycles at 2:1 compression. The
rate holds for any 2:1 tile, including tiles with uneven quadrants and tiles
with one raw quadrant, and it holds while saves and reloads run together. It
is a sustained rate: the interval between the completions of consecutive tiles
once the pipeline is full, averaged over a run long enough that one idle cycle
a tile would show. A save completes with its ``cmd_done`` and a reload with its
release. At this rate the W or R channel carries a beat on every cycle, and no
unit holds it idle between tiles.

Fabric
~~~~~~

The reload rate assumes a fabric that

* returns one R beat in every cycle in which the data of some read is due,
* makes the data of every read due at most L = 24 cycles after its address
  handshake, and
* returns due reads of different IDs in any order and interleaves their beats,
  but never completes a read later than an in-order fabric of the same latency
  would.

A read that is addressed while Q beats are outstanding therefore returns its
first beat within max(L, Q + 1) cycles. A fabric that returns a tile's header
read after every read addressed before it is within these terms. The design
holds the reload rate up to L = 30 in the testbench's in-order fabric, and
with every read due 32 cycles after its address it gives 67.12 cycles a tile
(``bench-12``), which misses the rate.

The save rate assumes that W takes one beat a cycle, that the tile buffer
returns each read's data at most 6 cycles after its request, and that a
tile's last B response comes at most 43 cycles after its last W beat (see
Read pacing and read-ahead for the limit of four saves in the stream unit).
Tiles whose four lanes carry about equal shares keep the rate with the tile
buffer's data up to 9 cycles after the request, while a tile with a raw or a
very uneven quadrant takes 66.00 cycles at 7 and 70.00 at 9 (``bench-12``).

Read pacing and read-ahead
~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream unit addresses a payload burst of up to 16 beats only while 32 or
fewer read beats, header beats included, are outstanding, so at most T = 48
are outstanding when it does. Header reads add at most one beat for each
other reload tile in the stream unit, three in all. Two conditions bound T.

R must never wait for a read that is still in flight. The outstanding count
falls one cycle after a beat is taken, the burst that replaces the beat can be
addressed in the next cycle and reaches the AR pins one cycle later, and its
data is due L cycles after its handshake, so T - 16 >= L + 3 must hold. At
L = 24 this is 32 >= 27.

A reload's header must also return early enough for its payload. Rule H6
allows three reloads a lane, so reload k + 3 starts only when reload k is
released, and the header read-ahead is two tiles: the payload of reloads k + 1
and k + 2, 126 beats at 2:1. From the last R beat of reload k, the first
payload beat of reload k + 3 is at most this far away:

===============================================  ==========================
stage                                            cycles
===============================================  ==========================
last R beat to release (2:1 tiles)               18
release to the header address                    5
header read, behind at most T + h beats          max(L, T + h + 1) = 49 + h
header beat to the first payload address         5
first payload beat, behind at most T beats       max(L, T) = 48
total                                            125 + h
===============================================  ==========================

Here h, at most 2, counts the header reads of reloads k + 1 and k + 2 still
outstanding when the header of reload k + 3 is addressed. Those headers return
before that of reload k + 3, so at most T beats are ahead of its first payload
beat. R carries 127 + h beats in that time: the 126 payload beats of reloads k
+ 1 and k + 2, those h header beats, and the header beat of reload k + 3, which
is addressed after the release of reload k. R therefore does not idle while the
first payload beat of reload k + 3 comes at most 128 + h cycles after the last
beat of reload k, that is while 29 + 2 max(L, T) <= 128, which holds for T up
to 49. With T = 48 the two conditions allow L up to 29. A bound of 32 cycles
needs T >= 51 and then a chain of 131 + h cycles. It needs a fourth reload a
lane in flight, which adds 63 beats to the read-ahead, or each tile's lane
lengths carried with the reload command, which takes the header read out of the
chain.

Saves running together lengthen the second row by at most 3 cycles. A reload
never waits for a save at the head of the save queue that rule H6 holds (see
Commands), and the stream unit never refuses it for want of a save place,
because at most four of its eight save places are taken. What remains is a save
whose start was decided in the cycle before the release: the reload then waits
for the cycle after its start, for its command to pass to the stream unit, and
for the cycle in which ``st_cmd_ready`` falls after taking it. The chain
becomes at most 32 + h + 2 max(L, T) = 128 + h cycles at T = 48, which is
within the 128 + h, so the derivation covers the reload rate with saves
together for the same L up to 29.

The limit of four saves leaves the save rate intact. From its start to its
last B response a save takes 149 cycles plus the write-response latency when
it finds the lanes and W free (the first save of every orders run,
``bench-10``), and about 167 cycles plus that latency when one lane carries a
raw quadrant, because that lane's 32 beats end W later. At one tile every 64
cycles, four saves in the stream unit give each save 256 cycles, so the limit
keeps W busy for write-response latencies up to 89 cycles with a raw quadrant,
beyond the 43 cycles that the save rate assumes. Three saves would give 192
cycles, and a raw quadrant would then slow the rate from a latency of 26
cycles on.

The first row assumes that the lanes keep up with R. When reloads start on an
idle channel, the stream unit reads up to two tiles ahead of the lanes, and a
lane with a raw quadrant needs all 64 cycles of every tile, so the lanes can
stay behind R for the rest of a run. In the orders runs a release then
follows its tile's last R beat by up to 55 cycles. A late release leaves fewer
read beats outstanding when the header of reload k + 3 is read, and the first
payload beat of reload k + 3 came 78 to 113 cycles after the release of
reload k, so R carried a beat on every cycle of the runs' measured windows
(``bench-10``). This case rests on those runs, and the table does not bound
it.

The fabric may return reloads k + 1 and k + 2 ahead of the oldest reload, so
each reserves reorder-buffer entries for all its beats before its payload
reads: 2 x 63 = 126 of the 128 entries at 2:1. Reload k + 3 can reserve once
reload k + 1 has sent all but two of its beats to the lanes, about 64 cycles
after reload k's last R beat at this rate. That is before the 77 + h cycles
(80 + h with saves together) at which the first four rows of the table above
address its payload at the latest, so the reservation does not lengthen the
chain.

Release latency
~~~~~~~~~~~~~~~

Release latency is measured from the tile's last R beat at the top pins to
``rs_release_valid``, without contention. The allocation is:

================================================  ======
stage                                             cycles
================================================  ======
R input register, in-order bypass                 2
beat stage, words to lane, boundary registers     5
lane FIFO to decoder window                       1
unpack and rebuild pipeline                       3
rows still to emit after the last word, at most   8
tile-buffer write register                        1
landed, two done stages, release register         4
total                                             24
================================================  ======

The row count holds because the longest blocks are sent last, so the rows of
the last block are rebuilt while its words arrive, and because a lane's data
arrives no faster than its rows can be written. This holds for tiles whose
every quadrant has at least 8 payload beats (``n_q`` >= 8). A tile with a
denser quadrant, such as a cleared one, lands that quadrant in a few beats,
and its tile-buffer write port then needs 32 cycles after the data. Such a
tile cannot meet 24 cycles with this port. Its figure is measured separately
as ``release_latency_dense_cycles`` and stays listed as an open item against
the latency requirement.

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
