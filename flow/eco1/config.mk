# The new logic of the ECO alone, synthesized with the lane's own settings.
include $(dir $(lastword $(MAKEFILE_LIST)))../zsr_lane/config.mk

export DESIGN_NAME = zsr_eco1_logic
export VERILOG_FILES = $(ZSR_ROOT)/flow/eco1/zsr_eco1_logic.v
export SDC_FILE = $(ZSR_ROOT)/flow/eco1/logic.sdc
export ADDITIONAL_LEFS =
export ADDITIONAL_LIBS =
