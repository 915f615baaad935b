Yorkton-ZSR interface
=====================

All ports of the ``clk`` domain are sampled and driven on the rising edge of
``clk``. Every output of every level, partitions included, comes straight from
a flop or is a constant, and every input feeds flops through at most one
gate, so no port has a combinational path to another port. The constant
outputs are listed under `Constant outputs`_. A valid/ready transfer takes place in a
cycle in which both are high. A sender never lowers valid or changes the
payload of a transfer that has not taken place.

Top ports
---------

Tile buffer
~~~~~~~~~~~

One set for each quadrant ``q`` = 0 to 3. Budget 330 ps.

==========================  ===  =====  ==================================================
port                        dir  width  meaning
==========================  ===  =====  ==================================================
``tb<q>_rd_req_valid``      out  1      read request
``tb<q>_rd_req_ready``      in   1
``tb<q>_rd_req_addr``       out  9      ``{entry[3:0], beat[4:0]}``
``tb<q>_rd_valid``          in   1      read data, in request order
``tb<q>_rd_ready``          out  1      high whenever the lane is out of reset
``tb<q>_rd_data``           in   256    eight samples, sample ``x`` in bits 32x+31:32x
``tb<q>_wr_valid``          out  1      write
``tb<q>_wr_ready``          in   1
``tb<q>_wr_addr``           out  9      ``{entry[3:0], beat[4:0]}``
``tb<q>_wr_data``           out  256
==========================  ===  =====  ==================================================

The tile buffer returns read data in request order, after any number of
cycles. A read and a write of one entry may meet in one cycle only if the
hazard rules were broken, and then the order is free. The lane never issues
more read requests than it can accept data for.

Raster events
~~~~~~~~~~~~~

Budget 420 ps.

=======================  ===  =====  ==========================================================
port                     dir  width  meaning
=======================  ===  =====  ==========================================================
``rs_ready``             out  1      events are taken; low in core reset
``rs_issue_valid``       in   1      one fragment issued to ``rs_issue_slot``
``rs_issue_slot``        in   7
``rs_retire_valid``      in   1      one fragment of ``rs_retire_slot`` retired
``rs_retire_slot``       in   7
``rs_release_valid``     out  1      the reload of ``rs_release_slot`` has landed; one cycle
``rs_release_slot``      out  7
=======================  ===  =====  ==========================================================

An event is taken in a cycle in which its valid and ``rs_ready`` are high. An
issue and a retire may name the same slot in one cycle, and the count is then
unchanged. Releases have no ready.

Commands
~~~~~~~~

Budget 420 ps.

=======================  ===  =====  ==========================================================
port                     dir  width  meaning
=======================  ===  =====  ==========================================================
``cmd_valid``            in   1
``cmd_ready``            out  1      a queue place is free; low in core reset
``cmd_op``               in   1      0 save, 1 reload
``cmd_slot``             in   7
``cmd_tb_index``         in   4      tile-buffer entry
``cmd_addr``             in   35     tile byte address bits 39:5
``cmd_done_valid``       out  1      a command has ended; one cycle
``cmd_done_op``          out  1
``cmd_done_slot``        out  7
``cmd_done_error``       out  1      an AXI error response, or a slot of ``SLOTS`` or above
=======================  ===  =====  ==========================================================

``cmd_done`` has no ready. A reload's ``cmd_done`` comes in the cycle of its
``rs_release_valid``.

AXI4 master
~~~~~~~~~~~

Budget 470 ps. Burst size is 32 bytes, burst type INCR and every write strobe
is set. These fields, and AxLOCK, AxCACHE, AxPROT, AxQOS and AxREGION, are not
ports. The integration ties them to AxSIZE = 3'b101, AxBURST = 2'b01,
WSTRB = all ones, AxLOCK = 0, AxCACHE = 4'b0011, AxPROT = 3'b000 and
AxQOS = AxREGION = 0.

==================  ===  =====
port                dir  width
==================  ===  =====
``axi_awvalid``     out  1
``axi_awready``     in   1
``axi_awid``        out  4
``axi_awaddr``      out  40
``axi_awlen``       out  8
``axi_wvalid``      out  1
``axi_wready``      in   1
``axi_wdata``       out  256
``axi_wlast``       out  1
``axi_bvalid``      in   1
``axi_bready``      out  1
``axi_bid``         in   4
``axi_bresp``       in   2
``axi_arvalid``     out  1
``axi_arready``     in   1
``axi_arid``        out  4
``axi_araddr``      out  40
``axi_arlen``       out  8
``axi_rvalid``      in   1
``axi_rready``      out  1
``axi_rid``         in   4
``axi_rdata``       in   256
``axi_rresp``       in   2
``axi_rlast``       in   1
==================  ===  =====

The stream unit does not read ``axi_bid``, ``axi_rid[3:2]`` or ``axi_rlast``.
Writes use ID 0 and reads IDs 0 to 3, and the beats of each read burst are
counted from the burst's own ``axi_arlen``.

A response other than OKAY (``bresp`` or ``rresp`` not 0) sets error bit
``axi_write`` or ``axi_read`` and marks the tile's ``cmd_done_error``. The data
of such a read still goes to the lanes, so the tile completes.

APB3 slave
~~~~~~~~~~

On ``pclk``. Budget 2.0 ns.

=================  ===  =====
port               dir  width
=================  ===  =====
``apb_psel``       in   1
``apb_penable``    in   1
``apb_pwrite``     in   1
``apb_paddr``      in   12
``apb_pwdata``     in   32
``apb_prdata``     out  32
``apb_pready``     out  1
``apb_pslverr``    out  1
=================  ===  =====

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ===========================================================
port               dir  width  meaning
=================  ===  =====  ===========================================================
``clk``            in   1      core clock
``pclk``           in   1      APB clock
``rst_n``          in   1      core reset, asynchronous assertion
``presetn``        in   1      APB reset, asynchronous assertion
``scan_en``        in   1      scan shift
``scan_in``        in   12     chain inputs
``scan_out``       out  12     chain outputs
=================  ===  =====  ===========================================================

Chains 2q and 2q+1 are those of lane ``q``, chains 8 and 9 those of the stream
unit, chain 10 the top's ``clk`` chain and chain 11 its ``pclk`` chain.

Registers
---------

Byte addresses on ``apb_paddr``. Every register is 32 bits, and bits not
listed read 0. The word-aligned window 0x100 to 0x1FC belongs to the stream
unit: a word with no register there reads 0 without an error, and a write
there has no effect. The top decodes only the window, so that a new stream
register needs no change outside the stream unit. An access to any other
address, 0x200 to 0xFFF included, ends with PSLVERR and has no effect, and so
does any access that is not word aligned. A write to a read-only register has
no effect and no error.

``ID`` is in the ``pclk`` domain and is always readable. The others are in the
``clk`` domain, and after a core reset every one of them but ``CONFIG``
reads 0. An access to them that finds the core in reset waits up to four
``pclk`` cycles for the core to leave reset, and otherwise ends with PSLVERR
without effect. An access in progress when a core reset arrives is performed
at most once and ends with OKAY only if it was performed.

========  =====================  ======  ==============================================================
address   name                   access  bits
========  =====================  ======  ==============================================================
0x000     ``ID``                 RO      31:0 = 0x5A535201
0x004     ``STATUS``             RO      3:0 commands accepted that have not left their queue, 7:4
                                         saves in flight, 11:8 reloads in flight. A command that
                                         names a slot of ``SLOTS`` or above leaves its queue when
                                         it ends at the head, which can be cycles before its
                                         ``cmd_done``
0x008     ``ERROR``              W1C     0 ``retire_zero``, 1 ``issue_max``, 2 ``issue_held``,
                                         3 ``axi_write``, 4 ``axi_read``, 5 ``slot_range``
0x010     ``SLOT_SELECT``        RW      6:0 slot shown in ``SLOT_STATUS``
0x014     ``SLOT_STATUS``        RO      11:0 fragment count, 16 save pending, 17 reload held;
                                         0 for a slot of ``SLOTS`` or above. The count shows a
                                         raster event one cycle later than bits 16 and 17 show a
                                         command of the same cycle
0x018     ``SAVES_DONE``         RO      31:0 every ``cmd_done`` of a save, one with
                                         ``cmd_done_error`` included, since core reset, wrapping
0x01C     ``RELOADS_DONE``       RO      31:0 every ``cmd_done`` of a reload, one with
                                         ``cmd_done_error`` included, since core reset, wrapping
0x020     ``CONFIG``             RO      7:0 ``SLOTS``, 11:8 counter width (12)
0x100     ``STREAM_STATUS``      RO      3:0 saves in the stream unit, 7:4 reloads in the stream
                                         unit, 15:8 reorder-buffer entries reserved or in use
0x104     ``LAST_SAVE_BEATS``    RO      7:0 ``N+1`` of the last save whose B responses are all back
0x108     ``LAST_RELOAD_BEATS``  RO      7:0 ``N+1`` of the last reload whose read beats have all
                                         returned
0x10C     ``RAW_BLOCKS``         RO      15:0 raw-escape blocks of the current save run, second
                                         revision only (see below)
========  =====================  ======  ==============================================================

A write of ``ERROR`` clears the bits written as 1. When an event sets a bit in
the cycle that a write clears it, the bit stays set. Registers from 0x100 up
are in the stream unit and are read through its register port.

Raw-escape block count
~~~~~~~~~~~~~~~~~~~~~~

``RAW_BLOCKS`` belongs to the second revision, which adds it to the stream
unit as ECO 2 for the next stepping's profiling. In the base revision 0x10C
is a free word of the stream window and reads 0.

The register counts the blocks that take the depth raw escape in the saves
of one save run. A block counts when its header's ``depth_code`` is 17 to 31,
which the format reads as the raw escape (the lanes write only 24), whether its
stencil is constant or raw. A block whose stencil alone is raw, with its
depth coded against a plane, does not count, because stencil has no escape
to profile. Each tile adds the count of its sixteen headers in one step, two
cycles after the stream unit takes the headers for its header beat, which
is before the tile's payload is written.

A save run begins when the stream unit takes a save while it holds no other
save, that is, once every earlier save has received its last B response.
The count is cleared to 0 in that cycle and then counts the tiles of the
run. A save that the stream unit takes while an earlier save is still in it
continues the run, so saves queued back to back form one run as long as
each reaches the stream unit before the one ahead of it ends. At the pins, a
save command accepted after the ``cmd_done`` of every earlier save always
begins a new run, and one accepted before the last earlier ``cmd_done``
begins one only if the earlier saves end before the stream unit takes it.
Reloads neither count nor clear.

==========================  ==============================================================
case                        value read
==========================  ==============================================================
after a core reset          0
after a ``presetn`` reset   unchanged, since the register is in the ``clk`` domain
between runs                the total of the last run, until the next run begins
during a run                the blocks of the run's tiles whose headers are taken so far
a tile passing 65,535       65,535, which then holds until the next run or a core reset
a write                     no effect and no error, like any read-only register
==========================  ==============================================================

A read returns the count before or after a tile's update, never a mix of the
two, because the stream unit registers all 16 bits together and the APB block
moves the value as one word. At the stream unit's register port, the value
given two cycles after the address is the count held in the cycle after the
address, so an update made at the end of that cycle is seen by the next read.

Partition ports
---------------

``zsr_lane``
~~~~~~~~~~~~

=====================  ===  =====  ==============================================================
port                   dir  width  meaning
=====================  ===  =====  ==============================================================
``clk``                in   1
``rst_n``              in   1      synchronous, from the top's synchronizer
``scan_en``            in   1
``scan_in``            in   2
``scan_out``           out  2      tied low in the RTL; stitched by the flow
``tb_*``               \    \      the quadrant's tile-buffer ports, as at the top without ``<q>``
``op_valid``           in   1      start of a save or a reload of this lane's quadrant
``op_code``            in   1      0 save, 1 reload
``op_tb_index``        in   4
``done_valid``         out  1      one cycle
``done_code``          out  1      0: the save has read its last beat. 1: the reload has landed.
``sv_valid``           out  1      one save word
``sv_data``            out  128
``sv_hdr_valid``       out  1      one block header
``sv_hdr``             out  16
``sv_credit``          in   1      one save word freed in the stream unit
``rl_valid``           in   1      one reload word
``rl_data``            in   128
``rl_hdr_valid``       in   1      one block header
``rl_hdr``             in   16
``rl_credit``          out  1      one reload word freed in the lane
=====================  ===  =====  ==============================================================

A lane takes every op; it has no ready. The sequencer keeps at most two saves
and three reloads of each lane between op and ``done``. Saves are done in op
order and reloads in op order, and a save and a reload run side by side. When
a save and a reload report ``done`` in the same cycle, one waits a cycle.

``zsr_stream``
~~~~~~~~~~~~~~

=========================  ===  =====  =========================================================
port                       dir  width  meaning
=========================  ===  =====  =========================================================
``clk``, ``rst_n``,        in          as for the lane
``scan_en``
``scan_in``, ``scan_out``  \    2      as for the lane
``l<q>_sv_valid``          in   1      lane ``q``'s save link, q = 0 to 3
``l<q>_sv_data``           in   128
``l<q>_sv_hdr_valid``      in   1
``l<q>_sv_hdr``            in   16
``l<q>_sv_credit``         out  1
``l<q>_rl_valid``          out  1      lane ``q``'s reload link
``l<q>_rl_data``           out  128
``l<q>_rl_hdr_valid``      out  1
``l<q>_rl_hdr``            out  16
``l<q>_rl_credit``         in   1
``axi_*``                  \    \      the AXI4 master, as at the top
``st_cmd_valid``           in   1      a save or reload tile from the sequencer
``st_cmd_ready``           out  1
``st_cmd_op``              in   1      0 save, 1 reload
``st_cmd_addr``            in   35     tile byte address bits 39:5
``st_done_valid``          out  1      one cycle
``st_done_op``             out  1      save: every B response is back. Reload: every read beat
                                       has returned and gone to its lane.
``st_done_error``          out  1      a response other than OKAY on the tile
``st_reg_addr``            in   6      register word address (``apb_paddr`` bits 7:2 of
                                       0x100 to 0x1FC)
``st_reg_rd_data``         out  32     that register, two cycles after the address
=========================  ===  =====  =========================================================

The stream unit handles saves in ``st_cmd`` order and reloads in ``st_cmd``
order, and its ``st_done`` events come in those orders. A save and a reload
may end in the same cycle, and then the reload's ``st_done`` waits a cycle. An
address of ``st_reg_addr`` with no register reads 0.

Constant outputs
~~~~~~~~~~~~~~~~

The partition outputs below are tied to 0 inside their partition. Their
views give these pins no timing arc, so the top leaves them unconnected and
ties its own 0 beside each load instead. The same bits are constant at the
top ports.

===========  =========================  ==========================================================
partition    pin                        tied at the top on
===========  =========================  ==========================================================
lane ``q``   ``sv_hdr[7:6]``            the stream unit's ``l<q>_sv_hdr[7:6]`` (reserved header bits)
stream unit  ``axi_awid``               top port ``axi_awid`` (every write uses ID 0)
stream unit  ``axi_arid[3:2]``          top port ``axi_arid[3:2]`` (reads use IDs 0 to 3)
stream unit  ``axi_awaddr[4:0]``        top port ``axi_awaddr[4:0]`` (32-byte aligned bursts)
stream unit  ``axi_araddr[4:0]``        top port ``axi_araddr[4:0]``
stream unit  ``st_reg_rd_data[31:16]``  read data bits 31:16 of the APB block
===========  =========================  ==========================================================

A read of the stream window (0x100 to 0x1FC) takes bits 15:0 from
``st_reg_rd_data[15:0]``, and its bits 31:16 are the top's constant 0. A
stream register therefore holds at most 16 bits, and a wider one needs a
change at the top.

Lane links
~~~~~~~~~~

Save link. The lane sends a quadrant's four block headers on ``sv_hdr`` in
block order (0 to 3), one per cycle, as soon as all four are known, and
always before the quadrant's first word. It then sends the quadrant's words in
send order. The stream unit holds eight header
places and ten words for each lane, and the lane starts with ten word
credits, which cover the six-cycle credit loop of a raw quadrant. A word uses one credit, and each ``sv_credit`` pulse returns one. A
lane never has more than two quadrants whose headers are sent and whose words
are not, so the header places never overflow.

Reload link. For each reload tile the stream unit sends the lane's four block
headers on ``rl_hdr`` in block order, one per cycle, and then the lane's words
in order. It sends a tile's headers only after it has sent every word of the
tile two before, so the headers of the next tile reach the lane while the
words of the current one still flow. The lane holds twelve header places
(three tiles) and eight words, and the
stream unit starts with eight word credits for each lane. Each ``rl_credit``
pulse returns one.

A link's valid is a one-cycle pulse for each header or word. A reset of the
core clears both ends of every link together.
