# ECO 1: the raw escape for planes that leave the depth range, on the
# routed lane. The patches in eco/eco1 make a patched copy of the whole
# repository, in which the vectors and test cases are written again, and
# whose lane is synthesized whole for the equivalence check. The new logic
# is synthesized alone (flow/eco1/zsr_eco1_logic.v), put into a copy of the
# routed database by flow/eco1/edit.tcl, routed with the route steps of
# the ECO stage (flow/common/eco.tcl) and finished by ORFS.
ECO1_HOME ?= $(ZSR_ROOT)/build/eco1
ECO1_SRC = $(ECO1_HOME)/src
ECO1_PATCHES = $(addprefix $(ZSR_ROOT)/eco/eco1/,rtl.patch model.patch bench.patch)

# The routed lane and the stage that the ECO starts from. A lane that is
# only globally routed serves for trials of the edit step
# (ECO1_START_STAGE=5_1_grt ECO1_START=its results folder).
ECO1_START ?= $(LANE_WORK)/final
ECO1_START_STAGE ?= 6_final
ECO1_START_WORK ?= $(LANE_WORK)
ECO1_CHAINS ?= $(LANE_RESULTS)

ECO1_SYNTH_WORK = $(ECO1_HOME)/synth
ECO1_SYNTH_RESULTS = $(ECO1_SYNTH_WORK)/results/asap7/zsr_lane/base
ECO1_CELLS_WORK = $(ECO1_HOME)/cells
ECO1_CELLS = $(ECO1_CELLS_WORK)/results/asap7/zsr_eco1_logic/base/1_2_yosys.v
ECO1_WORK = $(ECO1_HOME)/flow
ECO1_RESULTS = $(ECO1_WORK)/results/asap7/zsr_lane/base
ECO1_VIEWS = $(ECO1_HOME)/views
ECO1_VERILOG = $(sort $(subst $(ZSR_ROOT)/,$(ECO1_SRC)/,$(wildcard $(ZSR_ROOT)/rtl/common/*.v $(ZSR_ROOT)/rtl/lane/*.v)))
ECO1_ORFS = $(ZSR_ECO_ORFS) DESIGN_CONFIG=$(ZSR_ROOT)/flow/zsr_lane/config.mk WORK_HOME=$(ECO1_WORK)

# The sign-off configuration reads the copy through a design file whose
# paths lead into it, relative to the root when the copy lies below it.
ECO1_PREFIX = $(patsubst $(ZSR_ROOT)/%,%,$(ECO1_SRC))/

.PHONY: eco1 eco1-src eco1-synth eco1-cells eco1-edit eco1-route eco1-views
.PHONY: eco1-checks eco1-check eco1-check-bad eco1-scan eco1-patch-check eco1-signoff

eco1: eco1-synth eco1-route eco1-views eco1-checks

# patched copy
# The vectors and cases are written again in the copy. The patched model
# must still give the committed vectors of the base revision when the rule
# is left out, and the committed send-order cases unchanged.
eco1-src:
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cd $(ZSR_ROOT) && git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO1_SRC)
	for file in $(ECO1_PATCHES); do \
	  patch -p1 -F0 -N --batch --no-backup-if-mismatch -d $(ECO1_SRC) -i $$file || exit 1; \
	done
	cd $(ECO1_SRC) && python3 model/make_vectors.py > /dev/null
	cd $(ECO1_SRC) && python3 tests/cases/make_range_escape.py
	cd $(ECO1_SRC) && python3 -m pytest -q -p no:cacheprovider model
	cd $(ECO1_SRC) && python3 model/make_vectors.py --base-revision $(ECO1_HOME)/base_vectors > /dev/null
	diff -r $(ZSR_ROOT)/tb/vectors $(ECO1_HOME)/base_vectors
	cd $(ECO1_SRC) && python3 tests/cases/make_send_order.py $(ECO1_HOME)/send_order
	for file in $(ECO1_HOME)/send_order/*.hex; do diff $$file $(ZSR_ROOT)/tests/cases/$$(basename $$file) || exit 1; done
	sed -e 's#"\(rtl\|tb\|tests\|model\|doc\|flow\|constraints\)/#"$(ECO1_PREFIX)\1/#g' \
	  -e 's#"\(+test=[^"]*\)"#"\1 +data=$(ECO1_PREFIX)"#' \
	  $(ECO1_SRC)/designs/zsr_lane.json > $(ECO1_HOME)/zsr_lane.json

# Only the patches: they must apply to the committed tip as well.
eco1-patch-check:
	rm -rf $(ECO1_HOME)/tip
	mkdir -p $(ECO1_HOME)/tip
	cd $(ZSR_ROOT) && git archive HEAD | tar -xf - -C $(ECO1_HOME)/tip
	for file in $(ECO1_PATCHES); do \
	  patch -p1 -F0 -N --batch --no-backup-if-mismatch -d $(ECO1_HOME)/tip -i $$file || exit 1; \
	done

# the patched lane, synthesized as the base was (the sign-off netlist)
eco1-synth: eco1-src
	$(call zsr_synth,$(ORFS) DESIGN_CONFIG=$(ZSR_ROOT)/flow/zsr_lane/config.mk WORK_HOME=$(ECO1_SYNTH_WORK) 'VERILOG_FILES=$(ECO1_VERILOG)',$(ECO1_SYNTH_RESULTS))

# the new logic alone
eco1-cells:
	rm -rf $(ECO1_CELLS_WORK)
	$(ORFS) DESIGN_CONFIG=$(ZSR_ROOT)/flow/eco1/config.mk WORK_HOME=$(ECO1_CELLS_WORK) synth
	test -s $(ECO1_CELLS)

# The routed database of the base and everything that the ECO reads from
# it are copied into the ECO's own folder, so the base is never written.
eco1-edit: eco1-cells
	test -s $(ECO1_START)/$(ECO1_START_STAGE).odb
	rm -rf $(ECO1_WORK)
	mkdir -p $(ECO1_RESULTS)
	cp $(ECO1_START_WORK)/floorplan.mk $(ECO1_WORK)/floorplan.mk
	cp $(ECO1_START)/$(ECO1_START_STAGE).odb $(ECO1_RESULTS)/eco1_start.odb
	cp $(ECO1_START)/$(ECO1_START_STAGE).sdc $(ECO1_RESULTS)/eco1_start.sdc
	$(ECO1_ORFS) run RUN_SCRIPT=$(ZSR_ROOT)/flow/eco1/edit.tcl RUN_LOG_NAME_STEM=5_eco1_edit \
	  ECO1_CELLS=$(ECO1_CELLS) ECO1_CHAINS=$(ECO1_CHAINS)
	test -s $(ECO1_RESULTS)/5_eco_edit.odb -a -s $(ECO1_RESULTS)/5_eco_changed.txt

# Routing rounds of the ECO stage, each in a session of its own, then
# ORFS's finish and GDS.
eco1-route: eco1-edit
	$(ECO1_ORFS) run RUN_SCRIPT=$(ZSR_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_eco_route ZSR_ECO_STEP=route
	test -s $(ECO1_RESULTS)/5_eco_round1.odb -a -e $(ECO1_RESULTS)/5_eco_violations.txt
	$(ECO1_ORFS) run RUN_SCRIPT=$(ZSR_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_eco_reroute ZSR_ECO_STEP=reroute
	test -s $(ECO1_RESULTS)/5_route.odb -a -s $(ECO1_RESULTS)/5_route.sdc
	$(ECO1_ORFS) do-finish do-gds
	$(ECO1_ORFS) run RUN_SCRIPT=$(ZSR_ROOT)/flow/common/snapshot.tcl RUN_LOG_NAME_STEM=6_snapshot ZSR_SNAPSHOT=6_final
	test -s $(ECO1_RESULTS)/6_final.gds -a -s $(ECO1_RESULTS)/6_final.odb -a -s $(ECO1_RESULTS)/6_final.spef

# hand-off views, one corner a session
eco1-views:
	mkdir -p $(ECO1_VIEWS)
	for corner in slow fast typical; do \
	  $(ORFS) DESIGN_CONFIG=$(ZSR_ROOT)/flow/zsr_lane/config.mk WORK_HOME=$(ECO1_HOME)/abstract \
	    run RUN_SCRIPT=$(ZSR_ROOT)/flow/zsr_top/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    ZSR_PARTITION=zsr_lane ZSR_CORNER=$$corner ZSR_VIEWS=$(ECO1_VIEWS) \
	    ZSR_PARTITION_DB=$(ECO1_RESULTS)/6_final.odb ZSR_PARTITION_SDC=$(ZSR_ROOT)/constraints/zsr_lane.sdc \
	    ZSR_PARTITION_SPEF=$(ECO1_RESULTS)/6_final.spef || exit 1; \
	done
	test -s $(ECO1_VIEWS)/zsr_lane.lef -a -s $(ECO1_VIEWS)/zsr_lane_slow.lib -a -s $(ECO1_VIEWS)/zsr_lane_fast.lib -a -s $(ECO1_VIEWS)/zsr_lane_typical.lib

# own checks: cells moved against 2% and new flops on leaf nets (with a
# bad input that must fail), the scan shift through the lengthened chains
ECO1_MOVED = openroad -no_init -no_splash -exit $(ZSR_ROOT)/flow/common/eco_moved.tcl
ECO1_END_STAGE ?= 6_final

eco1-checks: eco1-check eco1-check-bad eco1-scan

eco1-check:
	ZSR_MOVED_START=$(ECO1_START)/$(ECO1_START_STAGE).odb ZSR_MOVED_END=$(ECO1_RESULTS)/$(ECO1_END_STAGE).odb $(ECO1_MOVED)

eco1-check-bad:
	mkdir -p $(ECO1_HOME)/bad
	ECO1_END=$(ECO1_RESULTS)/$(ECO1_END_STAGE).odb ECO1_BAD=$(ECO1_HOME)/bad/broken.odb \
	  openroad -no_init -no_splash -exit $(ZSR_ROOT)/flow/eco1/bad_start.tcl
	if ZSR_MOVED_START=$(ECO1_START)/$(ECO1_START_STAGE).odb ZSR_MOVED_END=$(ECO1_HOME)/bad/broken.odb \
	  $(ECO1_MOVED) > $(ECO1_HOME)/bad/check.out; then \
	  echo "FAIL eco1-check-bad: the broken database passed"; exit 1; fi
	grep "^FAIL eco_moved: [0-9]* of the cells moved or removed, over" $(ECO1_HOME)/bad/check.out
	grep "^off leaf .*range_escape\$$_DFFE_PP_ on clk$$" $(ECO1_HOME)/bad/check.out
	grep "^FAIL eco_moved: 1 added flops not on a leaf net" $(ECO1_HOME)/bad/check.out
	@echo "PASS eco1-check-bad: the check rejects one cell in 30 moved and a flop on the clock port's net"

eco1-scan:
	$(MAKE) -f $(ZSR_ROOT)/Makefile scan-shift-zsr_lane SIM_OUT=$(ECO1_HOME)/sim SIM_STAGE=$(ECO1_END_STAGE) \
	  'sim_stage_results=$(ECO1_RESULTS)' SIM_LANE_LISTS=$(ECO1_RESULTS)/scan_chain

# sign-off of the lane after the ECO
eco1-signoff:
	$(SIGNOFF) signoff/zsr_lane_eco1.toml --record --out build/signoff/zsr_lane_eco1
