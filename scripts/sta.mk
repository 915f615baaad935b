STA_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
ZSR_ROOT ?= $(abspath $(dir $(STA_MAKEFILE))/..)
FLOW_HOME ?= /opt/orfs/flow

# The checks judge the final databases. STA_STAGE=placed or cts runs them
# on an earlier stage, and the result is then printed as an estimate.
STA_STAGE ?= final
STA_MODES ?= func shift
STA_CORNERS ?= SS TT FF
STA_CHECKS = build/checks
STA_SCRIPTS = scripts/sta
STA_ENV = FLOW_HOME=$(FLOW_HOME) ZSR_STAGE=$(STA_STAGE) ZSR_PARTITIONS='$(STA_PARTITIONS)' \
  ZSR_DB_zsr_lane=$(ZSR_DB_zsr_lane) ZSR_DB_zsr_stream=$(ZSR_DB_zsr_stream) ZSR_DB_zsr_top=$(ZSR_DB_zsr_top)
STA_OPENROAD = openroad -no_init -no_splash -exit
STA_PARTITIONS = zsr_lane zsr_stream

.PHONY: sta-checks sta-checks-bad
.PHONY: flat-timing flat-timing-views flat-timing-bad slvt-share slvt-share-bad utilization utilization-bad utilization-outline-bad
.PHONY: cell-estimates cell-estimates-bad port-skew port-skew-bad port-buffers port-buffers-bad
.PHONY: partition-supply partition-supply-bad

sta-checks: flat-timing slvt-share utilization cell-estimates port-skew port-buffers early-arrival partition-supply

sta-checks-bad: flat-timing-bad slvt-share-bad utilization-bad utilization-outline-bad cell-estimates-bad port-skew-bad port-buffers-bad early-arrival-bad partition-supply-bad

# sta_check takes the check and its script. A run that leaves no summary
# line has failed.
define sta_check
	cd $(ZSR_ROOT) && rm -rf $(STA_CHECKS)/$(1) && mkdir -p $(STA_CHECKS)/$(1)
	@cd $(ZSR_ROOT) && $(STA_ENV) ZSR_OUT=$(STA_CHECKS)/$(1) $(STA_OPENROAD) $(STA_SCRIPTS)/$(2) \
	  > $(STA_CHECKS)/$(1)/log.txt 2>&1; \
	if test -s $(STA_CHECKS)/$(1)/summary.txt; then \
	  cat $(STA_CHECKS)/$(1)/report.txt $(STA_CHECKS)/$(1)/summary.txt; \
	else \
	  tail -5 $(STA_CHECKS)/$(1)/log.txt; echo "$(1): FAIL (no result, see $(STA_CHECKS)/$(1)/log.txt)"; exit 1; \
	fi; \
	! grep -q "^$(1): FAIL" $(STA_CHECKS)/$(1)/summary.txt
endef

# sta_bad takes the check, the fault, the level and the text that the
# failure must contain.
define sta_bad
	cd $(ZSR_ROOT) && rm -rf $(STA_CHECKS)/$(1)-bad && mkdir -p $(STA_CHECKS)/$(1)-bad
	cd $(ZSR_ROOT) && $(STA_ENV) ZSR_BAD=$(2) ZSR_BAD_DB=$(STA_CHECKS)/$(1)-bad/$(3).odb \
	  $(STA_OPENROAD) $(STA_SCRIPTS)/bad_inputs.tcl > $(STA_CHECKS)/$(1)-bad/bad_input.log 2>&1
	! $(MAKE) --no-print-directory -f $(STA_MAKEFILE) $(1) STA_CHECKS=$(STA_CHECKS)/$(1)-bad \
	  STA_PARTITIONS=$(3) ZSR_DB_$(3)=$(abspath $(ZSR_ROOT)/$(STA_CHECKS))/$(1)-bad/$(3).odb
	grep -q "^$(1): FAIL.*$(4)" $(ZSR_ROOT)/$(STA_CHECKS)/$(1)-bad/$(1)/summary.txt
	@echo "$(1)-bad: the check failed on the bad input, as it must"
endef

# share of SLVT cells
slvt-share:
	$(call sta_check,slvt-share,slvt_share.tcl)

slvt-share-bad:
	$(call sta_bad,slvt-share,slvt,zsr_lane,zsr_lane over 28)

# utilization and channel widths
utilization:
	$(call sta_check,utilization,utilization.tcl)

utilization-bad:
	$(call sta_bad,utilization,moved,zsr_top,channel u_lane0 to u_lane1 1[0-9][.][0-9]* um; channel u_lane1 to u_lane2 [0-9][.][0-9]* um)

utilization-outline-bad:
	$(call sta_bad,utilization,outline,zsr_top,zsr_top aspect ratio .*zsr_top die .* over its goal)

# final cells against the planned sizes
cell-estimates:
	$(call sta_check,cell-estimates,cell_estimates.tcl)

cell-estimates-bad:
	$(call sta_bad,cell-estimates,cells,zsr_top,zsr_top [0-9.]* times its planned 11700)

# Flat timing, one sta session for each mode and corner. Before routing,
# netlists and placement-estimated parasitics are written from the
# stage's databases first.
STA_FLAT = $(STA_CHECKS)/flat-timing
STA_SESSIONS = $(foreach mode,$(STA_MODES),$(addprefix $(mode)_,$(STA_CORNERS)))
STA_SDC ?= constraints/zsr_top.sdc

flat-timing-views:
	cd $(ZSR_ROOT) && rm -rf $(STA_FLAT) && mkdir -p $(STA_FLAT)
	if test "$(STA_STAGE)" != final; then \
	  for level in zsr_lane zsr_stream zsr_top; do \
	    cd $(ZSR_ROOT) && $(STA_ENV) ZSR_LEVEL=$$level ZSR_VIEWS=$(STA_FLAT)/views \
	      $(STA_OPENROAD) -threads 2 $(STA_SCRIPTS)/write_views.tcl > $(STA_FLAT)/views_$$level.log 2>&1 \
	      || { tail -3 $(STA_FLAT)/views_$$level.log; exit 1; }; \
	  done; \
	fi

flat-timing: flat-timing-views
	for session in $(STA_SESSIONS); do \
	  mkdir -p $(ZSR_ROOT)/$(STA_FLAT)/$$session; \
	  cd $(ZSR_ROOT) && $(STA_ENV) SIGNOFF_MODE=$${session%_*} ZSR_CORNER=$${session#*_} ZSR_SDC=$(STA_SDC) \
	    ZSR_VIEWS=$(STA_FLAT)/views ZSR_OUT=$(STA_FLAT)/$$session \
	    sta -no_init -no_splash -threads 2 -exit $(STA_SCRIPTS)/flat_timing.tcl > $(STA_FLAT)/$$session/log.txt 2>&1; \
	  grep -v "^Warning" $(STA_FLAT)/$$session/log.txt | tail -14; \
	done
	cd $(ZSR_ROOT) && tclsh $(STA_SCRIPTS)/summary.tcl flat-timing $(STA_FLAT) $(STA_SESSIONS)

# The clock period shrinks to 400 ps in a copy of the top's constraints.
flat-timing-bad:
	cd $(ZSR_ROOT) && mkdir -p $(STA_CHECKS)/flat-timing-bad
	cd $(ZSR_ROOT) && sed 's/^set clk_period 937$$/set clk_period 400/' $(STA_SDC) > $(STA_CHECKS)/flat-timing-bad/zsr_top.sdc
	cd $(ZSR_ROOT) && grep -q "^set clk_period 400$$" $(STA_CHECKS)/flat-timing-bad/zsr_top.sdc
	! $(MAKE) --no-print-directory -f $(STA_MAKEFILE) flat-timing \
	  STA_CHECKS=$(STA_CHECKS)/flat-timing-bad STA_MODES=func STA_CORNERS=SS \
	  STA_SDC=$(STA_CHECKS)/flat-timing-bad/zsr_top.sdc
	grep -q "^flat-timing: FAIL.*func/SS setup WNS -[0-9]" $(ZSR_ROOT)/$(STA_CHECKS)/flat-timing-bad/flat-timing/summary.txt
	@echo "flat-timing-bad: the check failed on the bad input, as it must"

# Clock arrival at the partitions' port registers, one openroad session
# for each partition with all three corners.
STA_SKEW = $(STA_CHECKS)/port-skew

port-skew:
	cd $(ZSR_ROOT) && rm -rf $(STA_SKEW) && mkdir -p $(STA_SKEW)
	for level in $(STA_PARTITIONS); do \
	  mkdir -p $(ZSR_ROOT)/$(STA_SKEW)/$$level; \
	  cd $(ZSR_ROOT) && $(STA_ENV) ZSR_LEVEL=$$level ZSR_SESSION=$$level ZSR_OUT=$(STA_SKEW)/$$level \
	    $(STA_OPENROAD) -threads 2 $(STA_SCRIPTS)/port_skew.tcl \
	    > $(STA_SKEW)/$$level/log.txt 2>&1; \
	  cat $(STA_SKEW)/$$level/report.txt 2>/dev/null; \
	done
	cd $(ZSR_ROOT) && tclsh $(STA_SCRIPTS)/summary.tcl port-skew $(STA_SKEW) $(STA_PARTITIONS)

port-skew-bad:
	$(call sta_bad,port-skew,clock,zsr_lane,zsr_lane [A-Z]* data: [0-9]* port registers over)

# The top's sign-off sees the partitions through their Liberty views, so a
# buffer behind each partition port is proven from the partition's own
# database instead.
port-buffers:
	$(call sta_check,port-buffers,port_buffers.tcl)

port-buffers-bad:
	$(call sta_bad,port-buffers,buffer,zsr_lane,zsr_lane tb_wr_ready input meets [0-9]* pins other than a buffer input)

# The partitions' supply through the top's via stacks, with each
# partition's power from its own sign-off report, while the sign-off
# command's IR check loads a partition at its centre (scripts/sta/README.rst).
partition-supply:
	$(call sta_check,partition-supply,partition_supply.tcl)

# the stream unit's stacks cut down to two a net must fail
partition-supply-bad:
	$(call sta_bad,partition-supply,supply,zsr_top,u_stream V[DS][DS] [0-9.]*% through the top's stacks)

# Early arrival at the partitions' straight port nets against their
# budgets, from the routed partitions and the top at STA_STAGE, one
# session a level and a corner.
EARLY_CORNERS = SS TT FF
EARLY_TOP_VIEWS ?= build/flow/zsr_top/views
EARLY_STREAM_SDC ?= constraints/zsr_stream.sdc
EARLY_PARTITION_STAGE ?= final
EARLY_OUT = $(STA_CHECKS)/early-arrival
EARLY_SDC = ZSR_LANE_SDC=constraints/zsr_lane.sdc ZSR_TOP_SDC=constraints/zsr_top.sdc

.PHONY: early-arrival early-arrival-bad

early-arrival:
	cd $(ZSR_ROOT) && rm -rf $(EARLY_OUT) && mkdir -p $(EARLY_OUT)
	cd $(ZSR_ROOT) && for corner in $(EARLY_CORNERS); do \
	  for level in zsr_lane zsr_stream; do \
	    $(STA_ENV) ZSR_STAGE=$(EARLY_PARTITION_STAGE) ZSR_OUT=$(EARLY_OUT) ZSR_CORNER=$$corner ZSR_LEVEL=$$level \
	      $(STA_OPENROAD) $(STA_SCRIPTS)/early_arrival.tcl > $(EARLY_OUT)/$${level}_$$corner.log 2>&1 \
	      || { tail -3 $(EARLY_OUT)/$${level}_$$corner.log; exit 1; }; \
	  done; \
	  $(STA_ENV) ZSR_OUT=$(EARLY_OUT) ZSR_CORNER=$$corner ZSR_LEVEL=zsr_top ZSR_TOP_VIEWS=$(EARLY_TOP_VIEWS) \
	    $(STA_OPENROAD) $(STA_SCRIPTS)/early_arrival.tcl > $(EARLY_OUT)/zsr_top_$$corner.log 2>&1 \
	    || { tail -3 $(EARLY_OUT)/zsr_top_$$corner.log; exit 1; }; \
	done
	cd $(ZSR_ROOT) && $(STA_ENV) ZSR_OUT=$(EARLY_OUT) ZSR_CORNERS='$(EARLY_CORNERS)' ZSR_STREAM_SDC=$(EARLY_STREAM_SDC) $(EARLY_SDC) \
	  $(STA_OPENROAD) $(STA_SCRIPTS)/early_arrival_summary.tcl > $(EARLY_OUT)/summary.log 2>&1; \
	cat $(EARLY_OUT)/summary.log; test -s $(EARLY_OUT)/summary.txt && ! grep -q "^early-arrival: FAIL" $(EARLY_OUT)/summary.txt

# a budget of 200 ps late, which no tree covers, must fail
early-arrival-bad:
	cd $(ZSR_ROOT) && test -s $(EARLY_OUT)/zsr_top_FF.txt || { echo "FAIL early-arrival-bad: run make early-arrival first"; exit 1; }
	cd $(ZSR_ROOT) && rm -rf $(EARLY_OUT)-bad && mkdir -p $(EARLY_OUT)-bad && cp $(EARLY_OUT)/zsr_*_??.txt $(EARLY_OUT)-bad/
	cd $(ZSR_ROOT) && sed 's/^set port_hold_budget .*/set port_hold_budget 200/' constraints/zsr_stream.sdc > $(EARLY_OUT)-bad/zsr_stream.sdc
	cd $(ZSR_ROOT) && ! $(STA_ENV) ZSR_OUT=$(EARLY_OUT)-bad ZSR_CORNERS='$(EARLY_CORNERS)' ZSR_STREAM_SDC=$(EARLY_OUT)-bad/zsr_stream.sdc $(EARLY_SDC) \
	  $(STA_OPENROAD) $(STA_SCRIPTS)/early_arrival_summary.tcl > $(EARLY_OUT)-bad/summary.log 2>&1
	cd $(ZSR_ROOT) && grep -q "^early-arrival: FAIL.* u_stream inputs .* early against a hold budget of -200.0 ps" $(EARLY_OUT)-bad/summary.log
	cd $(ZSR_ROOT) && sed 's/^set clock_margin .*/set clock_margin 0/' constraints/zsr_lane.sdc > $(EARLY_OUT)-bad/zsr_lane.sdc
	cd $(ZSR_ROOT) && ! $(STA_ENV) ZSR_OUT=$(EARLY_OUT)-bad ZSR_CORNERS='$(EARLY_CORNERS)' ZSR_STREAM_SDC=$(EARLY_STREAM_SDC) \
	  ZSR_LANE_SDC=$(EARLY_OUT)-bad/zsr_lane.sdc ZSR_TOP_SDC=constraints/zsr_top.sdc \
	  $(STA_OPENROAD) $(STA_SCRIPTS)/early_arrival_summary.tcl > $(EARLY_OUT)-bad/summary-margin.log 2>&1
	cd $(ZSR_ROOT) && grep -q "^early-arrival: FAIL.* SS u_lane[0-3] .* against a clock margin of 0.0 ps" $(EARLY_OUT)-bad/summary-margin.log
	@echo "early-arrival-bad: the check failed on the bad budget and on a lane margin of 0 ps, as it must"
