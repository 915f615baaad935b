top-place-4: lane stages held at the lanes
==========================================

The second done register (``0e3e16e``) halves the done wire only if its
first register stands near the lane, and the lane's new op budget of
430 ps holds only if the op register does (design review finding T2).
The top's placement hook (``flow/zsr_top/pre_global_place.tcl``) now
holds each lane's op register and first done register just north of the
lane's own op and done pins through global placement, as the port
registers are held at the top's pins. A register behind one gate (an
inverter after QN, the synchronous reset's gate before D) is found
through that gate, and the hook fails unless it finds exactly one
register for each of the 32 pins.

The top was synthesized and placed twice in a scratch checkout, on views
of the partitions' placed databases of ``lane-route-2`` and
``stream-route-3`` (ideal clocks), with functional-mode timing at the
slow corner from the flow's report:

============================================  ==========  ==========
figure                                        first       second
============================================  ==========  ==========
stage registers reset by                      core reset  lane reset
placed setup WNS, func (ps)                   -76.8       +15.7
placed setup TNS, func (ps)                   -573.3      0.0
worst endpoint                                lane 3 op   lane 3 op
============================================  ==========  ==========

In the first placement every miss was on lane 3's stage, and every path
began at the core reset synchronizer, whose synchronous reset reached
the stage 900 ps later::

    Startpoint: u_core_reset_sync.stage2$_DFF_PN0_
    Endpoint: u_lane_stage3.op_tb_index[0]$_DFF_P_
       922.1 v place6001/Y (BUFx6f_ASAP7_75t_L)
       953.8 v u_lane_stage3.op_tb_index[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
       -76.8   slack (VIOLATED)

Each stage now takes its lane's own reset (``rtl/top/zsr_top.v``), the
two-flop stage that the top already places beside each partition. The
stages then leave reset with their lane, two cycles after the sequencer,
and the sequencer starts nothing before the stream unit, which leaves
reset at the same time, raises ``st_cmd_ready``. Entry into reset is
unchanged, since each partition stage is cleared asynchronously by the
core reset. The top bench passes with unchanged figures.

In the second placement the worst path is the sequencer's op register to
lane 3's op stage, about 800 um in one cycle, at +15.7 ps; the done path
from lane 3's first done register back to the sequencer side follows at
+25.7 ps. These are placement estimates with ideal clocks on placed
partition views. The clock tree, global route and routed views were not
run on this top.
