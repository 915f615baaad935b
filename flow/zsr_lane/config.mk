export ZSR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export ZSR_FLOW = $(ZSR_ROOT)/flow

# design
export DESIGN_NAME = zsr_lane
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(ZSR_ROOT)/rtl/common/*.v) $(wildcard $(ZSR_ROOT)/rtl/lane/*.v))
export SDC_FILE = $(ZSR_ROOT)/constraints/zsr_lane.sdc
export ZSR_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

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
# The die is 24 periods of the M6 band grid high, which at the starting
# utilization gives the plan's lane of about 200 x 130 um and, with the
# wide stream unit above the row of lanes, a top of about 4:1. The width
# follows from the synthesized area.
export ZSR_DIE_HEIGHT = 129.6
export ZSR_UTILIZATION = 46
export ZSR_BAND_PERIOD = 5.4
-include $(WORK_HOME)/floorplan.mk
export FOOTPRINT_TCL = $(ZSR_FLOW)/zsr_lane/floorplan.tcl
export POST_FLOORPLAN_TCL = $(ZSR_FLOW)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ZSR_FLOW)/zsr_lane/macros.tcl
# The macro placer still runs after the script and checks each fixed macro
# with this halo against the core. The keep-outs are the script's own.
export MACRO_PLACE_HALO = 1 1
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
export PRE_GLOBAL_PLACE_TCL = $(ZSR_FLOW)/common/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(ZSR_FLOW)/common/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(ZSR_FLOW)/common/eco_space.tcl
# the compressor's width-class logic, which ECO 1 changes
export ZSR_ECO_CELLS = u_save.u_compressor.u_width.*
export SKIP_REPORT_METRICS = 1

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
include $(ZSR_FLOW)/zsr_lane/route.mk
