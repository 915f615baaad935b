CELLS_OUT ?= $(ZSR_ROOT)/build/cells
CELLS_COMMIT ?= HEAD
CELLS_RUNS = $(foreach level,zsr_lane zsr_stream zsr_top,cells-$(level).flat cells-$(level).hier)

CELLS_FILES_zsr_lane = $(CELLS_OUT)/rtl/common/*.v $(CELLS_OUT)/rtl/lane/*.v
CELLS_FILES_zsr_stream = $(CELLS_OUT)/rtl/common/*.v $(CELLS_OUT)/rtl/stream/*.v
CELLS_FILES_zsr_top = $(CELLS_OUT)/rtl/common/*.v $(CELLS_OUT)/rtl/top/*.v $(CELLS_OUT)/zsr_partitions.v

# The top is synthesized with its partitions as black boxes made from their
# RTL, so the counts need no partition views. The flow hands the views'
# Liberty to abc as well, which maps the top's logic slightly differently.
CELLS_ARGS_zsr_top = ADDITIONAL_LIBS= ADDITIONAL_LEFS=
CELLS_ARGS_flat = SYNTH_HIERARCHICAL=0
CELLS_ARGS_hier = SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=

.PHONY: unit-cells $(CELLS_RUNS)

# Every level is synthesized twice with the flow's settings on the RTL of
# one commit: flat, as the flow does, and with every module kept.
unit-cells:
	rm -rf $(CELLS_OUT)/rtl
	mkdir -p $(CELLS_OUT)
	git -C $(ZSR_ROOT) archive $(CELLS_COMMIT) rtl | tar -x -C $(CELLS_OUT)
	git -C $(ZSR_ROOT) rev-parse --short $(CELLS_COMMIT) > $(CELLS_OUT)/commit.txt
	cd $(CELLS_OUT) && yosys -q -p 'read_verilog -lib rtl/lane/zsr_lane.v rtl/stream/zsr_stream.v; write_verilog -blackboxes zsr_partitions.v'
	$(MAKE) -j 2 $(CELLS_RUNS)
	python3 $(ZSR_ROOT)/scripts/unit_cells.py $(CELLS_OUT) > $(CELLS_OUT)/unit_cells.rst
	cat $(CELLS_OUT)/unit_cells.rst

# cells-LEVEL.MODE
$(CELLS_RUNS): level = $(basename $(@:cells-%=%))
$(CELLS_RUNS): mode = $(subst .,,$(suffix $@))
$(CELLS_RUNS): work = $(CELLS_OUT)/$(level)/$(mode)
$(CELLS_RUNS):
	rm -rf $(work)
	$(ORFS_BASE) NUM_CORES=1 DESIGN_CONFIG=$(ZSR_ROOT)/flow/$(level)/config.mk WORK_HOME=$(work) \
	  "VERILOG_FILES=$$(echo $(CELLS_FILES_$(level)))" \
	  $(CELLS_ARGS_$(level)) $(CELLS_ARGS_$(mode)) $(work)/results/asap7/$(level)/base/1_2_yosys.v
	yosys -q -p 'read_verilog $(work)/results/asap7/$(level)/base/1_2_yosys.v; hierarchy -top $(level); write_json $(work)/cells.json'
