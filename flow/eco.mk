# Timing and electrical ECO on a routed partition, as the last stage of its
# flow: an edit step, a route step and a reroute step (flow/common/eco.tcl), then ORFS's
# own finish (extraction, reports) and GDS on its result. The ECO works in
# a folder of its own, from copies of the routed database, its constraints
# and its parasitics, so that the routed stages are never written. Each
# step reruns when the content of its inputs changes. ORFS's run target
# pipes through tee, so each step is judged by the database that it
# writes.
#
# Everything downstream (sign-off, the partition views, the top's GDS, the
# project's own checks) reads a level's last stage through the link
# build/flow/LEVEL/final, which the ECO points at its own results.
ZSR_ECO_SCRIPT = $(ZSR_ROOT)/flow/common/eco.tcl
# The steps run on eight threads (the lane's rounds took 36 and 56 min on
# four in lane-eco-17, at 21 GB); a round that routes every signal net
# again takes the detailed route's count.
ZSR_ECO_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) 'DONT_USE_CELLS=$(ZSR_DONT_USE_ROUTE)' NUM_CORES=8 \
  ZSR_ECO_WHOLE_CORES=$(ZSR_DRT_CORES)

LANE_ECO_WORK = $(ZSR_BUILD)/zsr_lane_eco
STREAM_ECO_WORK = $(ZSR_BUILD)/zsr_stream_eco
STREAM_ECO_PASS2_WORK = $(ZSR_BUILD)/zsr_stream_eco_pass2
STREAM_ECO_PASS3_WORK = $(ZSR_BUILD)/zsr_stream_eco_pass3
STREAM_ECO_PASS4_WORK = $(ZSR_BUILD)/zsr_stream_eco_pass4
STREAM_ECO_SWAP_WORK = $(ZSR_BUILD)/zsr_stream_eco_swap
TOP_ECO_WORK = $(ZSR_BUILD)/zsr_top_eco

.PHONY: lane-eco stream-eco stream-eco-pass1 stream-eco-pass2 stream-eco-pass3 stream-eco-pass4 top-eco

# An ECO's edit step repairs the nets at risk alone under a fanout limit of
# 40 for the whole design, which its constraints then keep; a later pass
# on that result starts from constraints without it (stream-eco-31 began
# with 730 fanout buffers and setup at -431.9 ps before this).
# zsr_eco: level, routed work home, routed results, ECO work home, and
# variables of the ECO steps beyond ZSR_ECO_ORFS's (none, or NAME=VALUE)
define zsr_eco
	test -s $(3)/6_final.odb -a -s $(3)/6_final.spef -a -s $(3)/6_final.stamp
	mkdir -p $(4)/results/asap7/$(1)/base
	if $(ZSR_STAMP) $(4)/results/asap7/$(1)/base/5_eco_edit.stamp $(3)/6_final.stamp \
	  $(ZSR_ECO_SCRIPT) $(ZSR_ROOT)/flow/$(1)/config.mk $(ZSR_ROOT)/constraints/$(1).sdc; then :; else \
	  rm -f $(4)/results/asap7/$(1)/base/5_eco_edit.stamp $(4)/results/asap7/$(1)/base/5_eco_edit.odb && \
	  cp $(2)/floorplan.mk $(4)/floorplan.mk && \
	  cp $(3)/6_final.odb $(4)/results/asap7/$(1)/base/routed.odb && \
	  grep -v '^set_max_fanout [0-9.]* \[current_design\]$$' $(3)/6_final.sdc > $(4)/results/asap7/$(1)/base/routed.sdc && \
	  cp $(3)/6_final.spef $(4)/results/asap7/$(1)/base/routed.spef && \
	  { test ! -e $(3)/port_registers.txt || cp $(3)/port_registers.txt $(4)/results/asap7/$(1)/base/; } && \
	  $(ZSR_ECO_ORFS) $(5) DESIGN_CONFIG=$(ZSR_ROOT)/flow/$(1)/config.mk WORK_HOME=$(4) \
	    run RUN_SCRIPT=$(ZSR_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_eco_edit ZSR_ECO_STEP=edit && \
	  test -s $(4)/results/asap7/$(1)/base/5_eco_edit.odb && \
	  mv $(4)/results/asap7/$(1)/base/5_eco_edit.stamp.new $(4)/results/asap7/$(1)/base/5_eco_edit.stamp; fi
	test -s $(4)/results/asap7/$(1)/base/5_eco_edit.stamp
	if $(ZSR_STAMP) $(4)/results/asap7/$(1)/base/5_eco_route.stamp $(4)/results/asap7/$(1)/base/5_eco_edit.stamp $(ZSR_ECO_SCRIPT); then :; else \
	  rm -f $(4)/results/asap7/$(1)/base/5_eco_route.stamp $(4)/results/asap7/$(1)/base/5_eco_round1.odb $(4)/results/asap7/$(1)/base/5_eco_violations.txt && \
	  $(ZSR_ECO_ORFS) DESIGN_CONFIG=$(ZSR_ROOT)/flow/$(1)/config.mk WORK_HOME=$(4) \
	    run RUN_SCRIPT=$(ZSR_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_eco_route ZSR_ECO_STEP=route && \
	  test -s $(4)/results/asap7/$(1)/base/5_eco_round1.odb -a -e $(4)/results/asap7/$(1)/base/5_eco_violations.txt && \
	  mv $(4)/results/asap7/$(1)/base/5_eco_route.stamp.new $(4)/results/asap7/$(1)/base/5_eco_route.stamp; fi
	test -s $(4)/results/asap7/$(1)/base/5_eco_route.stamp
	if $(ZSR_STAMP) $(4)/results/asap7/$(1)/base/5_eco_reroute.stamp $(4)/results/asap7/$(1)/base/5_eco_route.stamp $(ZSR_ECO_SCRIPT); then :; else \
	  rm -f $(4)/results/asap7/$(1)/base/5_eco_reroute.stamp $(4)/results/asap7/$(1)/base/5_route.odb $(4)/results/asap7/$(1)/base/5_route.sdc && \
	  $(ZSR_ECO_ORFS) DESIGN_CONFIG=$(ZSR_ROOT)/flow/$(1)/config.mk WORK_HOME=$(4) \
	    run RUN_SCRIPT=$(ZSR_ECO_SCRIPT) RUN_LOG_NAME_STEM=5_eco_reroute ZSR_ECO_STEP=reroute && \
	  test -s $(4)/results/asap7/$(1)/base/5_route.odb -a -s $(4)/results/asap7/$(1)/base/5_route.sdc && \
	  mv $(4)/results/asap7/$(1)/base/5_eco_reroute.stamp.new $(4)/results/asap7/$(1)/base/5_eco_reroute.stamp; fi
	test -s $(4)/results/asap7/$(1)/base/5_eco_reroute.stamp
	$(call zsr_stage,$(ZSR_ECO_ORFS) DESIGN_CONFIG=$(ZSR_ROOT)/flow/$(1)/config.mk WORK_HOME=$(4),$(4)/results/asap7/$(1)/base,6_final,$(4)/results/asap7/$(1)/base/5_eco_reroute.stamp,$(ZSR_ROOT)/flow/$(1)/route.mk,do-finish do-gds)
	$(ZSR_ECO_ORFS) DESIGN_CONFIG=$(ZSR_ROOT)/flow/$(1)/config.mk WORK_HOME=$(4) \
	  run RUN_SCRIPT=$(ZSR_ROOT)/flow/common/snapshot.tcl RUN_LOG_NAME_STEM=6_snapshot ZSR_SNAPSHOT=6_final
	test -s $(4)/results/asap7/$(1)/base/6_final.gds -a -s $(4)/results/asap7/$(1)/base/6_final.odb -a -s $(4)/results/asap7/$(1)/base/6_final.spef
	ln -sfn ../$(notdir $(4))/results/asap7/$(1)/base $(2)/final
endef

# zsr_eco_swap: level, routed work home, results of the last ECO pass, swap
# work home. Second supply straps over memories under one strap, and
# threshold-voltage swaps alone (flow/common/eco_swap.tcl), on the routed
# and extracted result, so no cell moves and no signal wire changes, then
# ORFS's finish and GDS.
ZSR_ECO_SWAP_SCRIPT = $(ZSR_ROOT)/flow/common/eco_swap.tcl
define zsr_eco_swap
	test -s $(3)/6_final.odb -a -s $(3)/6_final.spef -a -s $(3)/6_final.stamp
	mkdir -p $(4)/results/asap7/$(1)/base
	if $(ZSR_STAMP) $(4)/results/asap7/$(1)/base/5_eco_swap.stamp $(3)/6_final.stamp \
	  $(ZSR_ECO_SWAP_SCRIPT) $(ZSR_ROOT)/flow/common/macro_straps.py $(ZSR_ROOT)/flow/$(1)/config.mk $(ZSR_ROOT)/constraints/$(1).sdc; then :; else \
	  rm -f $(4)/results/asap7/$(1)/base/5_eco_swap.stamp $(4)/results/asap7/$(1)/base/5_route.odb $(4)/results/asap7/$(1)/base/5_route.sdc && \
	  cp $(2)/floorplan.mk $(4)/floorplan.mk && \
	  cp $(3)/6_final.odb $(4)/results/asap7/$(1)/base/routed.odb && \
	  grep -v '^set_max_fanout [0-9.]* \[current_design\]$$' $(3)/6_final.sdc > $(4)/results/asap7/$(1)/base/routed.sdc && \
	  cp $(3)/6_final.spef $(4)/results/asap7/$(1)/base/routed.spef && \
	  $(ZSR_ECO_ORFS) DESIGN_CONFIG=$(ZSR_ROOT)/flow/$(1)/config.mk WORK_HOME=$(4) \
	    run RUN_SCRIPT=$(ZSR_ECO_SWAP_SCRIPT) RUN_LOG_NAME_STEM=5_eco_swap && \
	  test -s $(4)/results/asap7/$(1)/base/5_route.odb -a -s $(4)/results/asap7/$(1)/base/5_route.sdc && \
	  mv $(4)/results/asap7/$(1)/base/5_eco_swap.stamp.new $(4)/results/asap7/$(1)/base/5_eco_swap.stamp; fi
	test -s $(4)/results/asap7/$(1)/base/5_eco_swap.stamp
	$(call zsr_stage,$(ZSR_ECO_ORFS) DESIGN_CONFIG=$(ZSR_ROOT)/flow/$(1)/config.mk WORK_HOME=$(4),$(4)/results/asap7/$(1)/base,6_final,$(4)/results/asap7/$(1)/base/5_eco_swap.stamp,$(ZSR_ROOT)/flow/$(1)/route.mk,do-finish do-gds)
	$(ZSR_ECO_ORFS) DESIGN_CONFIG=$(ZSR_ROOT)/flow/$(1)/config.mk WORK_HOME=$(4) \
	  run RUN_SCRIPT=$(ZSR_ROOT)/flow/common/snapshot.tcl RUN_LOG_NAME_STEM=6_snapshot ZSR_SNAPSHOT=6_final
	test -s $(4)/results/asap7/$(1)/base/6_final.gds -a -s $(4)/results/asap7/$(1)/base/6_final.odb -a -s $(4)/results/asap7/$(1)/base/6_final.spef
	ln -sfn ../$(notdir $(4))/results/asap7/$(1)/base $(2)/final
endef

lane-eco:
	$(call zsr_eco,zsr_lane,$(LANE_WORK),$(LANE_RESULTS),$(LANE_ECO_WORK))

# The stream unit's stage runs four passes and then the swap step. The
# first pass repairs on the routed unit's parasitics, and its whole-unit
# reroute moved enough wires that sign-off then found setup -18.9 ps,
# hold -1.8 ps and 43 slew misses (signoff-stream-5), which the second
# pass repairs on the first pass's extracted parasitics, with only its own
# changes routed. The second pass's rounds left more violations than the
# budget, and its whole-unit round left an input port's wire long (setup
# -160.1 ps in signoff-stream-7), which the third pass repaired; its
# rounds routed again a net that they had freed, 125 um long and now over
# the slew limit, and left setup -34.4 ps at SS on a clock-gate enable
# (signoff-stream-8). The fourth pass splits that net and repairs the
# enable; the swap step mends what its rounds leave without routing.
stream-eco-pass1:
	$(call zsr_eco,zsr_stream,$(STREAM_WORK),$(STREAM_RESULTS),$(STREAM_ECO_WORK))

stream-eco-pass2: stream-eco-pass1
	$(call zsr_eco,zsr_stream,$(STREAM_WORK),$(STREAM_ECO_WORK)/results/asap7/zsr_stream/base,$(STREAM_ECO_PASS2_WORK))

stream-eco-pass3: stream-eco-pass2
	$(call zsr_eco,zsr_stream,$(STREAM_WORK),$(STREAM_ECO_PASS2_WORK)/results/asap7/zsr_stream/base,$(STREAM_ECO_PASS3_WORK),ZSR_ECO_SPLIT_LEFT=1)

stream-eco-pass4: stream-eco-pass3
	$(call zsr_eco,zsr_stream,$(STREAM_WORK),$(STREAM_ECO_PASS3_WORK)/results/asap7/zsr_stream/base,$(STREAM_ECO_PASS4_WORK),ZSR_ECO_SPLIT_LEFT=1)

stream-eco: stream-eco-pass4
	$(call zsr_eco_swap,zsr_stream,$(STREAM_WORK),$(STREAM_ECO_PASS4_WORK)/results/asap7/zsr_stream/base,$(STREAM_ECO_SWAP_WORK))

# The top's own misses after routing (hold -0.9 ps at SS between two of its
# registers in top-route-8) are repaired by the same stage.
top-eco:
	$(call zsr_eco,zsr_top,$(TOP_WORK),$(TOP_RESULTS),$(TOP_ECO_WORK))
