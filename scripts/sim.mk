SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow

# database stage that the netlists come from; 3_place before routing
SIM_STAGE ?= 6_final

SIM_LEVELS = zsr_lane zsr_stream zsr_top
SIM_SCRIPTS = $(SIM_ROOT)/scripts/sim
SIM_OUT = $(SIM_ROOT)/build/checks/sim
SIM_KIT = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MACROS = $(SIM_ROOT)/tb/models/fakeram_256x128.v $(SIM_ROOT)/tb/models/fakeregfile_128x64.v
SIM_LIMIT = 900
SIM_BUILD_LIMIT = 1200
SIM_RUN = bash $(SIM_SCRIPTS)/run.sh
SIM_OPENROAD = openroad -no_init -no_splash -threads 2 -exit

sim_results = $(SIM_ROOT)/build/flow/$(1)/results/asap7/$(1)/base
# the final netlist is that of a level's last stage (final/, after its ECO)
sim_stage_results = $(if $(filter 6_final,$(SIM_STAGE)),$(SIM_ROOT)/build/flow/$(1)/final,$(call sim_results,$(1)))
sim_netlist = $(SIM_OUT)/netlists/$(1).$(SIM_STAGE).v

# A missing input fails with its name rather than make's own message.
sim_input = $(or $(wildcard $(1)),sim-missing$(1))
sim-missing/%:
	@echo "FAIL /$* does not exist"
	@exit 1

.PHONY: sim-checks scan-shift four-state scan-shift-bad four-state-bad
.PHONY: $(addprefix scan-shift-,$(SIM_LEVELS)) $(addprefix four-state-,$(SIM_LEVELS))

sim-checks: scan-shift four-state scan-shift-bad four-state-bad

scan-shift: $(addprefix scan-shift-,$(SIM_LEVELS))

four-state: $(addprefix four-state-,$(SIM_LEVELS))

# cell models
$(SIM_OUT)/cells/two_state.v $(SIM_OUT)/cells/four_state.v: $(SIM_OUT)/cells/%.v: $(SIM_SCRIPTS)/cell_models.tcl
	mkdir -p $(@D)
	tclsh $(SIM_SCRIPTS)/cell_models.tcl $(SIM_KIT) $@.new $(subst _,-,$*)
	mv $@.new $@

# chains as the flow stitched them; at the top, chains 2q and 2q+1 run
# through lane q, chains 8 and 9 through the stream unit
SIM_LANE_LISTS = $(call sim_results,zsr_lane)/scan_chain
SIM_STREAM_LISTS = $(call sim_results,zsr_stream)/scan_chain
SIM_CHAINS_zsr_lane = 0::$(SIM_LANE_LISTS)_0.txt 1::$(SIM_LANE_LISTS)_1.txt
SIM_CHAINS_zsr_stream = 0::$(SIM_STREAM_LISTS)_0.txt 1::$(SIM_STREAM_LISTS)_1.txt
SIM_CHAINS_zsr_top = \
  0:u_lane0:$(SIM_LANE_LISTS)_0.txt 1:u_lane0:$(SIM_LANE_LISTS)_1.txt \
  2:u_lane1:$(SIM_LANE_LISTS)_0.txt 3:u_lane1:$(SIM_LANE_LISTS)_1.txt \
  4:u_lane2:$(SIM_LANE_LISTS)_0.txt 5:u_lane2:$(SIM_LANE_LISTS)_1.txt \
  6:u_lane3:$(SIM_LANE_LISTS)_0.txt 7:u_lane3:$(SIM_LANE_LISTS)_1.txt \
  8:u_stream:$(SIM_STREAM_LISTS)_0.txt 9:u_stream:$(SIM_STREAM_LISTS)_1.txt \
  10::$(call sim_results,zsr_top)/scan_chain_10.txt 11::$(call sim_results,zsr_top)/scan_chain_11.txt
sim_chain_lists = $(foreach spec,$(SIM_CHAINS_$(1)),$(call sim_input,$(lastword $(subst :, ,$(spec)))))

# the top is simulated with the partitions' own netlists
SIM_PARTS_zsr_top = zsr_lane zsr_stream
sim_netlists = $(call sim_netlist,$(1)) $(foreach part,$(SIM_PARTS_$(1)),$(call sim_netlist,$(part)))

# The stage's own netlist when the flow wrote one (6_final.v), otherwise
# one written from its database.
define sim_level_netlist
$(call sim_netlist,$(1)): $(SIM_SCRIPTS)/netlist.tcl $(call sim_input,$(call sim_stage_results,$(1))/$(SIM_STAGE).odb)
	mkdir -p $$(@D)
	rm -f $$@
	if [ -s $(call sim_stage_results,$(1))/$(SIM_STAGE).v ]; then \
	  cp $(call sim_stage_results,$(1))/$(SIM_STAGE).v $$@.new; \
	else \
	  ZSR_DB=$(call sim_stage_results,$(1))/$(SIM_STAGE).odb ZSR_NETLIST=$$@.new \
	    $(SIM_OPENROAD) $(SIM_SCRIPTS)/netlist.tcl > $$@.log 2>&1 || { tail -n 5 $$@.log; echo "FAIL netlist of $(1) $(SIM_STAGE)"; exit 1; }; \
	fi
	test -s $$@.new
	mv $$@.new $$@
endef

# Scan shift, in Verilator. It has no X, so every flop starts at a random
# value and the run is made from two seeds.
SIM_VERILATOR = verilator --binary --build-jobs 2 --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -I$(SIM_SCRIPTS) --top-module scan_shift_tb

# folder, level, netlists with the level's own first
define sim_scan_build
$(1)/scan_shift_tb.v: $(SIM_SCRIPTS)/scan_bench.tcl $(SIM_SCRIPTS)/ports.tcl $(firstword $(3)) $(call sim_chain_lists,$(2))
	mkdir -p $$(@D)
	tclsh $(SIM_SCRIPTS)/scan_bench.tcl $(2) $(firstword $(3)) $$@.new $(SIM_CHAINS_$(2))
	mv $$@.new $$@

$(1)/obj/scan_shift: $(1)/scan_shift_tb.v $(SIM_SCRIPTS)/scan_shift.vh $(SIM_OUT)/cells/two_state.v $(3)
	rm -rf $(1)/obj
	timeout $(SIM_BUILD_LIMIT) $(SIM_VERILATOR) --Mdir $(1)/obj -o scan_shift \
	  $(1)/scan_shift_tb.v $(3) $(SIM_OUT)/cells/two_state.v $(SIM_MACROS) > $(1)/build.log 2>&1 \
	  || { tail -n 5 $(1)/build.log; echo "FAIL scan shift $(2) $(SIM_STAGE): Verilator build failed or passed $(SIM_BUILD_LIMIT) s (log $(1)/build.log)"; exit 1; }
endef

define sim_scan_run
	for seed in 1 2; do \
	  $(SIM_RUN) $(1)/run_$$$$seed.log $(SIM_LIMIT) "scan shift $(2) $(SIM_STAGE) seed $$$$seed" \
	    $(1)/obj/scan_shift +verilator+seed+$$$$seed +verilator+rand+reset+2 +seed=$$$$seed +stage=$(SIM_STAGE) || exit 1; \
	done
endef

# Four-state reset run, in Icarus with the kit's UDPs. The top's outputs
# stay low for the two stages of its reset synchronizers after the reset
# inputs rise.
SIM_SYNC_STAGES_zsr_top = 2
SIM_ICARUS = iverilog -g2005 -I$(SIM_SCRIPTS) -s four_state_tb

# folder, level, netlists with the level's own first
define sim_four_state_build
$(1)/four_state_tb.v: $(SIM_SCRIPTS)/four_state_bench.tcl $(SIM_SCRIPTS)/ports.tcl $(firstword $(3))
	mkdir -p $$(@D)
	tclsh $(SIM_SCRIPTS)/four_state_bench.tcl $(2) $(firstword $(3)) $$@.new $(or $(SIM_SYNC_STAGES_$(2)),0)
	mv $$@.new $$@

$(1)/four_state.vvp: $(1)/four_state_tb.v $(SIM_SCRIPTS)/four_state.vh $(SIM_OUT)/cells/four_state.v $(3)
	timeout $(SIM_BUILD_LIMIT) $(SIM_ICARUS) -o $$@.new $(1)/four_state_tb.v $(3) $(SIM_OUT)/cells/four_state.v $(SIM_MACROS) > $(1)/build.log 2>&1 \
	  || { grep -v '^.*sorry: ifnone' $(1)/build.log | tail -n 5; echo "FAIL four-state $(2) $(SIM_STAGE): Icarus build failed (log $(1)/build.log)"; exit 1; }
	mv $$@.new $$@
endef

define sim_four_state_run
	$(SIM_RUN) $(1)/run.log $(SIM_LIMIT) "four-state $(2) $(SIM_STAGE)" vvp -n $(1)/four_state.vvp +stage=$(SIM_STAGE)
endef

define sim_level
$(call sim_level_netlist,$(1))

$(call sim_scan_build,$(SIM_OUT)/scan/$(1).$(SIM_STAGE),$(1),$(call sim_netlists,$(1)))

scan-shift-$(1): $(SIM_OUT)/scan/$(1).$(SIM_STAGE)/obj/scan_shift
	$(call sim_scan_run,$(SIM_OUT)/scan/$(1).$(SIM_STAGE),$(1))

$(call sim_four_state_build,$(SIM_OUT)/four_state/$(1).$(SIM_STAGE),$(1),$(call sim_netlists,$(1)))

four-state-$(1): $(SIM_OUT)/four_state/$(1).$(SIM_STAGE)/four_state.vvp
	$(call sim_four_state_run,$(SIM_OUT)/four_state/$(1).$(SIM_STAGE),$(1))
endef

$(foreach level,$(SIM_LEVELS),$(eval $(call sim_level,$(level))))

# Broken lane netlists, which the checks must reject: one with the SI nets
# of two flops of chain 0 swapped, which closes lines 100 to 2999 of the
# list into a loop, and one whose done_valid flop has no D input.
SIM_BAD = $(SIM_OUT)/bad.$(SIM_STAGE)
SIM_LANE_DB = $(call sim_stage_results,zsr_lane)/$(SIM_STAGE).odb

$(SIM_BAD)/zsr_lane.swap_si.v: $(SIM_SCRIPTS)/netlist.tcl $(call sim_input,$(SIM_LANE_DB)) $(call sim_input,$(SIM_LANE_LISTS)_0.txt)
	mkdir -p $(@D)
	ZSR_DB=$(SIM_LANE_DB) ZSR_NETLIST=$@.new ZSR_FAULT=swap_si ZSR_CHAIN=$(SIM_LANE_LISTS)_0.txt ZSR_FIRST=100 ZSR_SECOND=3000 \
	  $(SIM_OPENROAD) $(SIM_SCRIPTS)/netlist.tcl > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }
	grep "^fault: " $@.log
	mv $@.new $@

$(SIM_BAD)/zsr_lane.open_d.v: $(SIM_SCRIPTS)/netlist.tcl $(call sim_input,$(SIM_LANE_DB))
	mkdir -p $(@D)
	ZSR_DB=$(SIM_LANE_DB) ZSR_NETLIST=$@.new ZSR_FAULT=open_d ZSR_OUTPUT=done_valid \
	  $(SIM_OPENROAD) $(SIM_SCRIPTS)/netlist.tcl > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }
	grep "^fault: " $@.log
	mv $@.new $@

$(eval $(call sim_scan_build,$(SIM_BAD)/scan,zsr_lane,$(SIM_BAD)/zsr_lane.swap_si.v))
$(eval $(call sim_four_state_build,$(SIM_BAD)/four_state,zsr_lane,$(SIM_BAD)/zsr_lane.open_d.v))

scan-shift-bad: $(SIM_BAD)/scan/obj/scan_shift
	if $(SIM_RUN) $(SIM_BAD)/scan/run.log $(SIM_LIMIT) "scan shift of a broken lane" \
	  $(SIM_BAD)/scan/obj/scan_shift +verilator+seed+1 +verilator+rand+reset+2 +seed=1 +stage=$(SIM_STAGE); then \
	  echo "FAIL scan-shift-bad: the broken lane passed"; exit 1; fi
	grep -q "^FAIL scan shift zsr_lane " $(SIM_BAD)/scan/run.log \
	  && grep -q "^scan_out\[0\] after " $(SIM_BAD)/scan/run.log \
	  && ! grep -q "^scan_out\[1\] after " $(SIM_BAD)/scan/run.log \
	  || { echo "FAIL scan-shift-bad: the report does not name chain 0 alone"; exit 1; }
	@echo "PASS scan-shift-bad: the check rejects a lane with two chain links swapped"

four-state-bad: $(SIM_BAD)/four_state/four_state.vvp
	if $(SIM_RUN) $(SIM_BAD)/four_state/run.log $(SIM_LIMIT) "four-state of a broken lane" \
	  vvp -n $(SIM_BAD)/four_state/four_state.vvp +stage=$(SIM_STAGE); then \
	  echo "FAIL four-state-bad: the broken lane passed"; exit 1; fi
	grep -q "^FAIL four-state zsr_lane " $(SIM_BAD)/four_state/run.log \
	  && grep -q " done_valid unknown" $(SIM_BAD)/four_state/run.log \
	  && ! grep -q -E " (rl_credit|sv_hdr_valid|sv_valid|tb_rd_ready|tb_rd_req_valid|tb_wr_valid) unknown" $(SIM_BAD)/four_state/run.log \
	  || { echo "FAIL four-state-bad: the report does not name done_valid alone"; exit 1; }
	@echo "PASS four-state-bad: the check rejects a lane whose done_valid flop has no D input"
