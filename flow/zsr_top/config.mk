export ZSR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export ZSR_FLOW = $(ZSR_ROOT)/flow
export ZSR_VIEWS = $(ZSR_ROOT)/build/flow/zsr_top/views

# design
# The partitions are hard macros, known to synthesis by their Liberty.
export DESIGN_NAME = zsr_top
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(ZSR_ROOT)/rtl/common/*.v) $(wildcard $(ZSR_ROOT)/rtl/top/*.v))
export SDC_FILE = $(ZSR_ROOT)/constraints/zsr_top.sdc
export ZSR_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(ZSR_VIEWS)/zsr_lane.lef $(ZSR_VIEWS)/zsr_stream.lef
export ADDITIONAL_LIBS = $(ZSR_VIEWS)/zsr_lane_slow.lib $(ZSR_VIEWS)/zsr_stream_slow.lib

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ZSR_VIEWS)/zsr_lane_fast.lib $(ZSR_VIEWS)/zsr_stream_fast.lib

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0

# floorplan
# The die follows from the partitions' own dies (size_top.tcl). The core
# is the die less the strip of two band periods below the lanes, which only
# the tile-buffer ports' wires cross.
export ZSR_BAND_PERIOD = 5.4
export ZSR_CORE_MARGIN = 0
export ZSR_LANE_DB = $(ZSR_VIEWS)/zsr_lane.odb
export ZSR_STREAM_DB = $(ZSR_VIEWS)/zsr_stream.odb
-include $(WORK_HOME)/floorplan.mk
export FOOTPRINT_TCL = $(ZSR_FLOW)/zsr_top/floorplan.tcl
export POST_FLOORPLAN_TCL = $(ZSR_FLOW)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ZSR_FLOW)/zsr_top/macros.tcl
export MACRO_PLACE_HALO = 1 1
# The lanes stand at the pitch of the stream unit's link rows (its
# ZSR_LANE_PITCH).
export ZSR_LINK_PITCH = 207.8
# The channels between the lanes, 8 to 9.6 um, keep no rows. Their lowest
# rail would lie on the die edge, where pdngen cannot drop vias to it, and
# no top logic belongs between two lanes.
export MACRO_ROWS_HALO_X = 4.8
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(ZSR_FLOW)/zsr_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# The top's wires are few (under 12% of any layer), and the global router
# kept its long nets on the lowest layers (M2 11.3%, M4 5.8%, M6 3.4%, M7
# unused): the save link from lane 0 to the stream unit's west edge (about
# 500 um) took 286 ps of wire delay in three segments, with up to 354 ps of
# slew at the stream unit's pin, 90.9 ps short at SS after global routing
# (top-cts-17). Resistance-aware
# layer assignment for the worst tenth of the nets took that path to
# +138.3 ps on the same placement; lowering M2's and M3's capacity
# instead gave +52.8 ps.
export ENABLE_RESISTANCE_AWARE = 1
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -critical_nets_percentage 10

# placement
# The tile-buffer and AXI ports lie on the partitions' own pins, where no
# top cell can stand, so the ports are not buffered.
export PLACE_DENSITY = 0.60
export DONT_BUFFER_PORTS = 1
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(ZSR_FLOW)/zsr_top/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(ZSR_FLOW)/zsr_top/post_global_place.tcl
# the top's own flops, one chain for each clock
export ZSR_SCAN_CHAINS = 10:clk 11:pclk
export SKIP_REPORT_METRICS = 1

# clock tree
# The top has no SRAM of its own, and the partitions stay on its tree.
export PRE_CTS_TCL = $(ZSR_FLOW)/zsr_top/pre_cts.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ZSR_FLOW)/zsr_top/post_cts.tcl
export HOLD_SLACK_MARGIN = 12

# routing and GDS
# The partitions' own GDS are merged into the top's; their SRAMs have no
# layout.
export ADDITIONAL_GDS = $(ZSR_ROOT)/build/flow/zsr_lane/final/6_final.gds \
  $(ZSR_ROOT)/build/flow/zsr_stream/final/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
export PRE_FINAL_REPORT_TCL = $(ZSR_FLOW)/zsr_top/pre_final_report.tcl

# routing settings
include $(ZSR_FLOW)/zsr_top/route.mk
