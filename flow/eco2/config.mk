export ZSR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# The new cells of ECO 2, synthesized alone with the stream unit's settings
# (flow/zsr_stream/config.mk). ECO2_SRC is the patched copy.
export DESIGN_NAME = zsr_eco2_cells
export PLATFORM = asap7
export VERILOG_FILES = $(ZSR_ROOT)/flow/eco2/zsr_eco2_cells.v $(ECO2_SRC)/rtl/stream/zsr_raw_blocks.v
export SDC_FILE = $(ZSR_ROOT)/flow/eco2/cells.sdc

export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 0
