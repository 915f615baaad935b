export ZSR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export ZSR_FLOW = $(ZSR_ROOT)/flow

# design
export DESIGN_NAME = zsr_stream
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(ZSR_ROOT)/rtl/common/*.v) $(wildcard $(ZSR_ROOT)/rtl/stream/*.v))
export SDC_FILE = $(ZSR_ROOT)/constraints/zsr_stream.sdc
export ZSR_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
# LVT comes first because it gives the flops and the clock buffers.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# floorplan
# The die is 11 periods of the M6 band grid high, so the unit is wide and
# flat, over lanes 1 and 2, with lanes 0 and 3 beside its ends. At 9
# periods the reorder-buffer macros (33.6 um high) left too little routing
# across them (stream-grt-15); at 10 periods global routing still ended
# with 770 overflowed crossings on M4 and M6 beside and over the west pair
# of macros (stream-grt-E1), where the read data of the three eastern
# macros and the 256-bit beat cross westward. The eleventh period adds
# 5.4 um of M2 and M4 tracks below the macros. Growth goes into the height.
export ZSR_DIE_HEIGHT = 59.4
export ZSR_MIN_CORE_WIDTH = 405.4
# the row of lanes below, for the links' pin rows: lane q spans
# q x ZSR_LANE_PITCH to q x ZSR_LANE_PITCH + ZSR_LANE_WIDTH in the top, and
# the unit is centred over the row
export ZSR_LANE_WIDTH = 199.7
export ZSR_LANE_PITCH = 207.8
export ZSR_UTILIZATION = 50
export ZSR_BAND_PERIOD = 5.4
-include $(WORK_HOME)/floorplan.mk
export FOOTPRINT_TCL = $(ZSR_FLOW)/zsr_stream/floorplan.tcl
export POST_FLOORPLAN_TCL = $(ZSR_FLOW)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ZSR_FLOW)/zsr_stream/macros.tcl
# The macro placer still runs after the script and checks each fixed macro
# with this halo against the core. The keep-outs are the script's own.
export MACRO_PLACE_HALO = 1 1
# Reorder buffer: the two pairs of macros stand 30 um apart, so that the
# inner pin edges face rows of their own (wider than 14 um, so they get
# taps), and 10.8 um below the core's top, where the read data registers
# sit. Both followed from the congestion of the first placement, which lay
# in a 16 um channel between the pairs and around the macros.
export ZSR_MACRO_GAP = 30
export ZSR_MACRO_STRIP = 10.8
# The write data pins take 56 um just west of the read data pins, at about
# 0.2 um a pin.
export ZSR_WRITE_ROW = 56
# The reorder buffer ends this far west of the die's east edge, which leaves
# room east of it for lane 3's distributor and save buffer.
export ZSR_BUFFER_MARGIN = 45
# rows stop 2 um short of each macro, which keeps its pin edge clear
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(ZSR_FLOW)/common/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(ZSR_FLOW)/zsr_stream/pre_global_place.tcl
export ZSR_DISTRIB_STRIP = 16
export ZSR_DISTRIB_HELD = \.(g_word|g_entry)\[
# With the distributors' storage held, the density overflow settles at about
# 0.102 against the default target of 0.10, and placement then diverges.
export GLOBAL_PLACEMENT_ARGS = -overflow 0.11
export POST_GLOBAL_PLACE_TCL = $(ZSR_FLOW)/zsr_stream/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(ZSR_FLOW)/common/eco_space.tcl
# the register block, which ECO 2 extends with a counter and a register
export ZSR_ECO_CELLS = u_regs.*
export SKIP_REPORT_METRICS = 1
# Repair aims below the slew and capacitance limits, because the extracted
# wires of sign-off read longer than the flow's estimates: 44 pins were up
# to 13% over the slew limit and one 1% over the capacitance limit in
# signoff-stream-4.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# clock tree
# The SRAMs' clock pins leave the clock net before the tree and join the
# register tree after it (pre_cts.tcl, post_cts.tcl); clock wires are
# estimated on M5 and the tree is built of BUFx12.
export PRE_CTS_TCL = $(ZSR_FLOW)/common/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ZSR_FLOW)/common/post_cts.tcl
# Hold inside a partition reads a few ps worse in flat timing than alone,
# so the partition keeps 12 ps of hold margin.
export HOLD_SLACK_MARGIN = 12

# routing and GDS
# The fakeram and fakeregfile views have no layout of their own.
export GDS_ALLOW_EMPTY = fake.*

# routing settings
include $(ZSR_FLOW)/zsr_stream/route.mk
