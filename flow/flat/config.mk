export ZSR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export ZSR_FLOW = $(ZSR_ROOT)/flow

# design
export DESIGN_NAME = zsr_top
export PLATFORM = asap7
export VERILOG_FILES = $(sort $(wildcard $(ZSR_ROOT)/rtl/*/*.v))
export SDC_FILE = $(ZSR_ROOT)/constraints/zsr_top.sdc
export ZSR_SDC = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# corners
# The trial run only measures setup at the slow corner.
export CORNER = WC

# synthesis
# The lane and the stream unit keep their module boundary, so that every
# cell carries its partition's instance name and the four lanes are
# synthesized once. Placement is flat.
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_KEEP_MODULES = zsr_lane zsr_stream

# floorplan
# The top's floorplan with the partitions as fences of their own cores.
# The core keeps the partitions' 1.08 um to the die, so that no rail lies
# on the die edge.
export ZSR_BAND_PERIOD = 5.4
export ZSR_CORE_MARGIN = 1.08
export ZSR_LANE_DB = $(ZSR_ROOT)/build/flow/zsr_top/views/zsr_lane.odb
export ZSR_STREAM_DB = $(ZSR_ROOT)/build/flow/zsr_top/views/zsr_stream.odb
-include $(WORK_HOME)/floorplan.mk
export FOOTPRINT_TCL = $(ZSR_FLOW)/flat/floorplan.tcl
export POST_FLOORPLAN_TCL = $(ZSR_FLOW)/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(ZSR_FLOW)/flat/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(ZSR_FLOW)/common/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# Routability-driven placement is left off: the run is for timing, and
# its congestion passes cost most of the time at 290,000 cells.
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(ZSR_FLOW)/common/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(ZSR_FLOW)/flat/post_global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(ZSR_FLOW)/flat/fences.tcl
# The fences are the partitions' cores exactly, and with the repair
# buffers some lane cells lie more than the default 500 sites from a free
# place inside their fence (DPL-0017). A wider search did not end within
# 27 minutes, so the budgets are read from the resized global placement.
export ZSR_BUDGET_DB = 3_4_place_resized.odb
export SKIP_REPORT_METRICS = 1
