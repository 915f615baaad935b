# ECO 2: the raw-escape block count in the stream unit, on the routed stream
# unit. The patches in eco/eco2 make a patched copy of the RTL and bench,
# which is synthesized whole for the equivalence check. The new cells are
# synthesized alone and put into a copy of the routed database by
# flow/eco2/edit.tcl, routed with the route steps of the ECO stage
# (flow/common/eco.tcl) and finished by ORFS.
ECO2_HOME ?= $(ZSR_ROOT)/build/eco2
ECO2_SRC = $(ECO2_HOME)/src
ECO2_PATCHES = $(ZSR_ROOT)/eco/eco2/rtl.patch $(ZSR_ROOT)/eco/eco2/bench.patch

# The routed stream unit and the stage that the ECO starts from. While the
# stream unit is not routed, a globally routed one serves for trials
# (ECO2_START_STAGE=5_1_grt ECO2_START=its results folder).
ECO2_START ?= $(STREAM_WORK)/final
ECO2_START_STAGE ?= 6_final
# the ECO's stage that the views and checks read; 5_eco_edit before routing
ECO2_END_STAGE ?= 6_final

ECO2_SYNTH_WORK = $(ECO2_HOME)/synth
ECO2_SYNTH_RESULTS = $(ECO2_SYNTH_WORK)/results/asap7/zsr_stream/base
ECO2_CELLS_WORK = $(ECO2_HOME)/cells
ECO2_CELLS = $(ECO2_CELLS_WORK)/results/asap7/zsr_eco2_cells/base/1_2_yosys.v
ECO2_WORK = $(ECO2_HOME)/flow
ECO2_RESULTS = $(ECO2_WORK)/results/asap7/zsr_stream/base
ECO2_VIEWS = $(ECO2_HOME)/views
ECO2_VERILOG = $(sort $(subst $(ZSR_ROOT)/,$(ECO2_SRC)/,$(wildcard $(ZSR_ROOT)/rtl/common/*.v $(ZSR_ROOT)/rtl/stream/*.v)) $(ECO2_SRC)/rtl/stream/zsr_raw_blocks.v)
ECO2_ORFS = $(ZSR_ECO_ORFS) DESIGN_CONFIG=$(ZSR_ROOT)/flow/zsr_stream/config.mk WORK_HOME=$(ECO2_WORK)

.PHONY: eco2 eco2-src eco2-synth eco2-cells eco2-edit eco2-route eco2-views eco2-checks eco2-moved eco2-moved-bad eco2-scan
.PHONY: eco2-signoff eco2-gates eco2-gates-bad

eco2: eco2-synth eco2-route eco2-views eco2-checks

# sign-off of the second revision, with the base's limits and a [frozen] table
eco2-signoff:
	$(SIGNOFF) signoff/zsr_stream_eco2.toml --record --out build/signoff/zsr_stream_eco2

# patched copy
eco2-src:
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r $(ZSR_ROOT)/rtl $(ZSR_ROOT)/tb $(ECO2_SRC)/
	for file in $(ECO2_PATCHES); do \
	  patch -p1 -F0 --no-backup-if-mismatch -d $(ECO2_SRC) < $$file || exit 1; \
	done
	python3 -c "$$ECO2_DESIGN" $(ZSR_ROOT)/designs/zsr_stream.json build/eco2/src > $(ECO2_SRC)/zsr_stream.json

# The patched copy's design file, for the sign-off configuration: the base's,
# with its RTL and bench read from the copy and the count's run added.
define ECO2_DESIGN
import json, sys
design = json.load(open(sys.argv[1]))
design["files"] = [sys.argv[2] + "/" + name for name in design["files"]]
design["bench"]["files"] = [sys.argv[2] + "/" + name for name in design["bench"]["files"]]
design["bench"]["plusargs"].append("+test=raw_blocks")
print(json.dumps(design, indent=2))
endef
export ECO2_DESIGN

# the patched stream unit, synthesized as the base was (the sign-off netlist)
eco2-synth: eco2-src
	rm -rf $(ECO2_SYNTH_WORK)
	$(call zsr_synth,$(ORFS) DESIGN_CONFIG=$(ZSR_ROOT)/flow/zsr_stream/config.mk WORK_HOME=$(ECO2_SYNTH_WORK) 'VERILOG_FILES=$(ECO2_VERILOG)',$(ECO2_SYNTH_RESULTS))

# the new cells alone
eco2-cells: eco2-src
	rm -rf $(ECO2_CELLS_WORK)
	$(ORFS) DESIGN_CONFIG=$(ZSR_ROOT)/flow/eco2/config.mk WORK_HOME=$(ECO2_CELLS_WORK) ECO2_SRC=$(ECO2_SRC) synth
	test -s $(ECO2_CELLS)

# The routed database of the base and everything that the ECO reads from
# it are copied into the ECO's own folder, so the base is never written.
ECO2_START_WORK ?= $(STREAM_WORK)
ECO2_CHAINS ?= $(STREAM_RESULTS)

eco2-edit: eco2-cells
	test -s $(ECO2_START)/$(ECO2_START_STAGE).odb
	rm -rf $(ECO2_WORK)
	mkdir -p $(ECO2_RESULTS)
	cp $(ECO2_START_WORK)/floorplan.mk $(ECO2_WORK)/floorplan.mk
	cp $(ECO2_START)/$(ECO2_START_STAGE).odb $(ECO2_RESULTS)/eco2_start.odb
	cp $(ECO2_START)/$(ECO2_START_STAGE).sdc $(ECO2_RESULTS)/eco2_start.sdc
	if [ $(ECO2_START_STAGE) = 6_final ]; then cp $(ECO2_START)/6_final.spef $(ECO2_RESULTS)/eco2_start.spef; fi
	$(ECO2_ORFS) run RUN_SCRIPT=$(ZSR_ROOT)/flow/eco2/edit.tcl RUN_LOG_NAME_STEM=5_eco2_edit \
	  ECO2_CELLS=$(ECO2_CELLS) ECO2_START_STAGE=$(ECO2_START_STAGE) ECO2_START_RESULTS=$(ECO2_CHAINS)
	test -s $(ECO2_RESULTS)/5_eco_edit.odb -a -s $(ECO2_RESULTS)/5_eco_changed.txt

# Routing rounds of the ECO stage, each in a session of its own, then ORFS's
# finish and GDS.
eco2-route: eco2-edit
	$(ECO2_ORFS) run RUN_SCRIPT=$(ZSR_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_eco_route ZSR_ECO_STEP=route
	test -s $(ECO2_RESULTS)/5_eco_round1.odb -a -e $(ECO2_RESULTS)/5_eco_violations.txt
	$(ECO2_ORFS) run RUN_SCRIPT=$(ZSR_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_eco_reroute ZSR_ECO_STEP=reroute
	test -s $(ECO2_RESULTS)/5_route.odb -a -s $(ECO2_RESULTS)/5_route.sdc
	$(ECO2_ORFS) do-finish do-gds
	$(ECO2_ORFS) run RUN_SCRIPT=$(ZSR_ROOT)/flow/common/snapshot.tcl RUN_LOG_NAME_STEM=6_snapshot ZSR_SNAPSHOT=6_final
	test -s $(ECO2_RESULTS)/6_final.gds -a -s $(ECO2_RESULTS)/6_final.odb -a -s $(ECO2_RESULTS)/6_final.spef

# hand-off views, one corner a session
eco2-views:
	mkdir -p $(ECO2_VIEWS)
	for corner in slow fast typical; do \
	  $(ORFS) DESIGN_CONFIG=$(ZSR_ROOT)/flow/zsr_stream/config.mk WORK_HOME=$(ECO2_HOME)/abstract \
	    run RUN_SCRIPT=$(ZSR_ROOT)/flow/zsr_top/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ZSR_PARTITION=zsr_stream ZSR_CORNER=$$corner ZSR_VIEWS=$(ECO2_VIEWS) \
	    ZSR_PARTITION_DB=$(ECO2_RESULTS)/$(ECO2_END_STAGE).odb ZSR_PARTITION_SDC=$(ZSR_ROOT)/constraints/zsr_stream.sdc \
	    ZSR_PARTITION_SPEF=$(if $(filter 6_final,$(ECO2_END_STAGE)),$(ECO2_RESULTS)/6_final.spef) || exit 1; \
	done
	test -s $(ECO2_VIEWS)/zsr_stream.lef -a -s $(ECO2_VIEWS)/zsr_stream_slow.lib -a -s $(ECO2_VIEWS)/zsr_stream_fast.lib -a -s $(ECO2_VIEWS)/zsr_stream_typical.lib

# own checks: cells moved against 2% and new flops on leaf nets (with a bad
# input that must fail), the scan shift through the lengthened chains
ECO2_MOVED = openroad -no_init -no_splash -exit $(ZSR_ROOT)/flow/common/eco_moved.tcl

eco2-checks: eco2-moved eco2-moved-bad eco2-scan eco2-gates eco2-gates-bad

eco2-moved:
	ZSR_MOVED_START=$(ECO2_START)/$(ECO2_START_STAGE).odb ZSR_MOVED_END=$(ECO2_RESULTS)/$(ECO2_END_STAGE).odb $(ECO2_MOVED)

eco2-moved-bad:
	mkdir -p $(ECO2_HOME)/bad
	ZSR_MOVED_END=$(ECO2_RESULTS)/$(ECO2_END_STAGE).odb ZSR_MOVED_BAD=$(ECO2_HOME)/bad/shifted.odb \
	  openroad -no_init -no_splash -exit $(ZSR_ROOT)/flow/eco2/shift_cells.tcl
	if ZSR_MOVED_START=$(ECO2_START)/$(ECO2_START_STAGE).odb ZSR_MOVED_END=$(ECO2_HOME)/bad/shifted.odb \
	  $(ECO2_MOVED) > $(ECO2_HOME)/bad/moved.out; then \
	  echo "FAIL eco2-moved-bad: a database with one cell in 30 moved passed"; exit 1; fi
	grep "^FAIL eco_moved: [0-9]* of the cells moved or removed, over" $(ECO2_HOME)/bad/moved.out
	grep "^FAIL eco_moved: 1 added flops not on a leaf net" $(ECO2_HOME)/bad/moved.out
	@echo "PASS eco2-moved-bad: the check rejects one cell in 30 moved and a new flop on the clk port's net"

eco2-scan:
	$(MAKE) -f $(ZSR_ROOT)/Makefile scan-shift-zsr_stream SIM_OUT=$(ECO2_HOME)/sim SIM_STAGE=$(ECO2_END_STAGE) \
	  'sim_stage_results=$(ECO2_RESULTS)' SIM_STREAM_LISTS=$(ECO2_RESULTS)/scan_chain

# The stream-level bench of the count (saturation, the update cycle, the
# reset) on the ECO's netlist, from two random starts. The sign-off command
# runs only the top bench on netlists. The same bench on the base's netlist
# must fail, since the base reads 0 at 0x10C.
ECO2_SIM_ARGS = SIM_OUT=$(ECO2_HOME)/sim SIM_STAGE=$(ECO2_END_STAGE) 'sim_stage_results=$(ECO2_RESULTS)' \
  SIM_STREAM_LISTS=$(ECO2_RESULTS)/scan_chain
ECO2_GATES = verilator --binary --timing --timescale 1ns/1ps --build-jobs 2 --x-initial unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --top-module zsr_raw_blocks_tb

# folder, netlist
define eco2_gates
	rm -rf $(1)
	mkdir -p $(1)
	timeout 1200 $(ECO2_GATES) --Mdir $(1)/obj -o bench $(2) $(ECO2_HOME)/sim/cells/two_state.v $(SIM_MACROS) \
	  $(ECO2_SRC)/tb/zsr_raw_blocks_tb.sv > $(1)/build.log 2>&1 || { tail -n 5 $(1)/build.log; echo "FAIL eco2 gates: build of $(2)"; exit 1; }
	for test in runs saturation; do for seed in 1 2; do \
	  timeout 900 $(1)/obj/bench +verilator+seed+$$seed +verilator+rand+reset+2 +test=$$test > $(1)/$$test.$$seed.log 2>&1; \
	  if grep -q "^BENCH PASS" $(1)/$$test.$$seed.log && ! grep -q "BENCH FAIL" $(1)/$$test.$$seed.log; then \
	    echo "PASS eco2 gates $$test seed $$seed: $$(grep '^run ' $(1)/$$test.$$seed.log)"; \
	  else echo "FAIL eco2 gates $$test seed $$seed on $(2) (log $(1)/$$test.$$seed.log)"; status=1; fi; \
	done; done; exit $${status:-0}
endef

eco2-gates:
	$(MAKE) -f $(ZSR_ROOT)/Makefile $(ECO2_SIM_ARGS) $(ECO2_HOME)/sim/netlists/zsr_stream.$(ECO2_END_STAGE).v $(ECO2_HOME)/sim/cells/two_state.v
	$(call eco2_gates,$(ECO2_HOME)/gates,$(ECO2_HOME)/sim/netlists/zsr_stream.$(ECO2_END_STAGE).v)

eco2-gates-bad:
	$(MAKE) -f $(ZSR_ROOT)/Makefile $(ECO2_SIM_ARGS) $(ECO2_HOME)/sim/cells/two_state.v
	$(MAKE) -f $(ZSR_ROOT)/Makefile SIM_OUT=$(ECO2_HOME)/sim/base SIM_STAGE=$(ECO2_START_STAGE) 'sim_stage_results=$(ECO2_START)' \
	  $(ECO2_HOME)/sim/base/netlists/zsr_stream.$(ECO2_START_STAGE).v
	if $(MAKE) -f $(ZSR_ROOT)/Makefile eco2-gates-base > $(ECO2_HOME)/gates-base.out 2>&1; then \
	  echo "FAIL eco2-gates-bad: the base netlist passed the count's bench"; exit 1; fi
	grep "^FAIL eco2 gates runs seed 1 " $(ECO2_HOME)/gates-base.out
	@echo "PASS eco2-gates-bad: the count's bench rejects the base netlist"

.PHONY: eco2-gates-base
eco2-gates-base:
	$(call eco2_gates,$(ECO2_HOME)/gates-base,$(ECO2_HOME)/sim/base/netlists/zsr_stream.$(ECO2_START_STAGE).v)
