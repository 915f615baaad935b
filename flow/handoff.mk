# Hand-off views for chip integration, one folder a revision under
# HANDOFF: base, and eco (ECO 1 in the lane, ECO 2 in the stream unit).
# Every view of a level is written from copies of that level's final
# database, its parasitics, GDS and netlist, which are taken first so that
# all views rest on one state of a level that may be rebuilt meanwhile.
HANDOFF ?= $(ZSR_ROOT)/build/handoff
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_ORFS = $(ORFS_BASE) NUM_CORES=2
HANDOFF_CHECK_BANDS = openroad -no_init -no_splash -exit $(ZSR_ROOT)/flow/handoff/check_bands.tcl
HANDOFF_CORNERS = slow fast typical
# the M6 band period of every level's configuration
HANDOFF_BAND_PERIOD = 5.4

.PHONY: handoff handoff-lane handoff-stream handoff-top
.PHONY: handoff-eco handoff-eco-lane handoff-eco-stream handoff-eco-top handoff-bands-bad handoff-need-top

handoff: handoff-top

handoff-eco: handoff-eco-top

# handoff_need: file, the make target that writes it
define handoff_need
	@test -s $(1) || { echo "FAIL handoff: $(1) does not exist; it comes from make $(2)"; exit 1; }
endef

# handoff_source: revision, level, results folder, the make target that writes them
define handoff_source
	$(call handoff_need,$(3)/6_final.odb,$(4))
	$(call handoff_need,$(3)/6_final.spef,$(4))
	$(call handoff_need,$(3)/6_final.v,$(4))
	rm -rf $(HANDOFF)/$(1)/$(2) $(HANDOFF_WORK)/$(1)/$(2)
	mkdir -p $(HANDOFF)/$(1)/$(2) $(HANDOFF_WORK)/$(1)/$(2)/source
	cp $(3)/6_final.odb $(3)/6_final.spef $(3)/6_final.v $(HANDOFF_WORK)/$(1)/$(2)/source/
endef

# One SDC a mode, from the level's own constraints.
# handoff_modes: revision, level, further session variables
define handoff_modes
	for mode in func shift; do \
	  $(HANDOFF_ORFS) DESIGN_CONFIG=$(ZSR_ROOT)/flow/$(2)/config.mk WORK_HOME=$(HANDOFF_WORK)/$(1)/$(2) \
	    run RUN_SCRIPT=$(ZSR_ROOT)/flow/handoff/modes.tcl RUN_LOG_NAME_STEM=sdc_$$mode SIGNOFF_MODE=$$mode \
	    ZSR_HANDOFF_DB=$(HANDOFF_WORK)/$(1)/$(2)/source/6_final.odb \
	    ZSR_HANDOFF_SPEF=$(HANDOFF_WORK)/$(1)/$(2)/source/6_final.spef \
	    ZSR_HANDOFF_SDC=$(ZSR_ROOT)/constraints/$(2).sdc ZSR_HANDOFF_OUT=$(HANDOFF)/$(1)/$(2)/$(2)_$$mode.sdc $(3); \
	  test -s $(HANDOFF)/$(1)/$(2)/$(2)_$$mode.sdc || { echo "FAIL handoff: $(2) $$mode constraints not written"; exit 1; }; \
	done
endef

# The flow extracts with the kit's one set of extraction rules, so a single
# SPEF serves every corner; each corner gets its name, linked to it.
# handoff_deliver: revision, level
define handoff_deliver
	cp $(HANDOFF_WORK)/$(1)/$(2)/source/6_final.v $(HANDOFF)/$(1)/$(2)/$(2).v
	cp $(HANDOFF_WORK)/$(1)/$(2)/source/6_final.spef $(HANDOFF)/$(1)/$(2)/$(2)_slow.spef
	ln -f $(HANDOFF)/$(1)/$(2)/$(2)_slow.spef $(HANDOFF)/$(1)/$(2)/$(2)_fast.spef
	ln -f $(HANDOFF)/$(1)/$(2)/$(2)_slow.spef $(HANDOFF)/$(1)/$(2)/$(2)_typical.spef
	for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_WORK)/$(1)/$(2)/views/$(2)_$$corner.lib $(HANDOFF)/$(1)/$(2)/ || exit 1; done
	for view in $(2).gds $(2).lef $(2).v $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).spef $(2)_$(corner).lib) \
	  $(2)_func.sdc $(2)_shift.sdc; do \
	  test -s $(HANDOFF)/$(1)/$(2)/$$view || { echo "FAIL handoff: $(1) $$view missing"; exit 1; }; \
	done
	git -C $(ZSR_ROOT) describe --always --dirty > $(HANDOFF)/$(1)/COMMIT
	cd $(HANDOFF)/$(1) && find . -type f ! -name MANIFEST.sha256 | LC_ALL=C sort | xargs sha256sum > MANIFEST.sha256
	@echo "PASS handoff $(1) $(2): $$(ls $(HANDOFF)/$(1)/$(2) | wc -l) views in $(HANDOFF)/$(1)/$(2)"
endef

# A partition's timing views and abstract are written as for the top's own
# build (flow/zsr_top/abstract.tcl), and its wiring is held to the M6 bands.
# handoff_partition: revision, level, results folder, the make target that writes them
define handoff_partition
	$(call handoff_need,$(3)/6_final.gds,$(4))
	$(call handoff_source,$(1),$(2),$(3),$(4))
	cp $(3)/6_final.gds $(HANDOFF)/$(1)/$(2)/$(2).gds
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ORFS) DESIGN_CONFIG=$(ZSR_ROOT)/flow/$(2)/config.mk WORK_HOME=$(HANDOFF_WORK)/$(1)/$(2) \
	    run RUN_SCRIPT=$(ZSR_ROOT)/flow/zsr_top/abstract.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    ZSR_PARTITION=$(2) ZSR_CORNER=$$corner ZSR_VIEWS=$(HANDOFF_WORK)/$(1)/$(2)/views \
	    ZSR_PARTITION_DB=$(HANDOFF_WORK)/$(1)/$(2)/source/6_final.odb ZSR_PARTITION_SDC=$(ZSR_ROOT)/constraints/$(2).sdc \
	    ZSR_PARTITION_SPEF=$(HANDOFF_WORK)/$(1)/$(2)/source/6_final.spef; \
	  test -s $(HANDOFF_WORK)/$(1)/$(2)/views/$(2)_$$corner.lib || { echo "FAIL handoff: $(2) $$corner view not written"; exit 1; }; \
	done
	cp $(HANDOFF_WORK)/$(1)/$(2)/views/$(2).lef $(HANDOFF)/$(1)/$(2)/$(2).lef
	$(call handoff_modes,$(1),$(2))
	ZSR_BANDS_DB=$(HANDOFF_WORK)/$(1)/$(2)/source/6_final.odb ZSR_BAND_PERIOD=$(HANDOFF_BAND_PERIOD) $(HANDOFF_CHECK_BANDS)
	$(call handoff_deliver,$(1),$(2))
endef

# The top's views carry the partitions' views of the same revision, and its
# abstract leaves the M6 bands free for the GPU's buses.
# handoff_top: revision
define handoff_top
	$(call handoff_source,$(1),zsr_top,$(TOP_WORK)/final,top-route)
	for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_ORFS) DESIGN_CONFIG=$(ZSR_ROOT)/flow/zsr_top/config.mk WORK_HOME=$(HANDOFF_WORK)/$(1)/zsr_top \
	    run RUN_SCRIPT=$(ZSR_ROOT)/flow/handoff/top_views.tcl RUN_LOG_NAME_STEM=views_$$corner ZSR_CORNER=$$corner \
	    ZSR_HANDOFF_VIEWS=$(HANDOFF_WORK)/$(1)/zsr_top/views \
	    ZSR_HANDOFF_DB=$(HANDOFF_WORK)/$(1)/zsr_top/source/6_final.odb \
	    ZSR_HANDOFF_SPEF=$(HANDOFF_WORK)/$(1)/zsr_top/source/6_final.spef ZSR_HANDOFF_SDC=$(ZSR_ROOT)/constraints/zsr_top.sdc \
	    "ZSR_PARTITION_LIBS=$(HANDOFF)/$(1)/zsr_lane/zsr_lane_$$corner.lib $(HANDOFF)/$(1)/zsr_stream/zsr_stream_$$corner.lib"; \
	  test -s $(HANDOFF_WORK)/$(1)/zsr_top/views/zsr_top_$$corner.lib || { echo "FAIL handoff: zsr_top $$corner view not written"; exit 1; }; \
	done
	test -s $(HANDOFF_WORK)/$(1)/zsr_top/views/zsr_top_bloated.lef
	tclsh $(ZSR_ROOT)/flow/handoff/band_lef.tcl $(HANDOFF_WORK)/$(1)/zsr_top/views/zsr_top_bloated.lef \
	  $(HANDOFF_WORK)/$(1)/zsr_top/views/zsr_top.lef $(HANDOFF_BAND_PERIOD)
	ZSR_BANDS_DB=$(HANDOFF_WORK)/$(1)/zsr_top/source/6_final.odb ZSR_BAND_PERIOD=$(HANDOFF_BAND_PERIOD) \
	  ZSR_BANDS_LEF=$(HANDOFF_WORK)/$(1)/zsr_top/views/zsr_top.lef $(HANDOFF_CHECK_BANDS)
	cp $(HANDOFF_WORK)/$(1)/zsr_top/views/zsr_top.lef $(HANDOFF)/$(1)/zsr_top/zsr_top.lef
	$(call handoff_modes,$(1),zsr_top,"ZSR_PARTITION_LIBS=$(HANDOFF)/$(1)/zsr_lane/zsr_lane_slow.lib $(HANDOFF)/$(1)/zsr_stream/zsr_stream_slow.lib")
endef

# The partitions in the top's GDS must be those handed off beside it.
HANDOFF_GDS_CHECK = klayout -zz -rd design=zsr_top -r $(ZSR_ROOT)/flow/handoff/gds_check.py
handoff_gds_partitions = "zsr_lane:$(HANDOFF)/$(1)/zsr_lane/zsr_lane.gds:4 zsr_stream:$(HANDOFF)/$(1)/zsr_stream/zsr_stream.gds:1"

# The top is checked before the partitions' views are written, so that a
# missing top stops the target at once.
handoff-need-top:
	@for suffix in odb spef v gds def; do \
	  test -s $(TOP_WORK)/final/6_final.$$suffix || { \
	    echo "FAIL handoff: $(TOP_WORK)/final/6_final.$$suffix does not exist; it comes from make top-route"; exit 1; }; \
	done

# base revision
handoff-lane:
	$(call handoff_partition,base,zsr_lane,$(LANE_WORK)/final,lane-route lane-eco)

handoff-stream:
	$(call handoff_partition,base,zsr_stream,$(STREAM_WORK)/final,stream-route stream-eco)

# The top must have been built on views of the partitions handed off, and
# its GDS, into which the flow merges the partitions' GDS, must hold them.
handoff-top: handoff-need-top handoff-lane handoff-stream
	for level in zsr_lane zsr_stream; do \
	  cmp -s $(TOP_VIEWS)/$$level.odb $(HANDOFF_WORK)/base/$$level/source/6_final.odb || { \
	    echo "FAIL handoff: the top was built on views other than $$level's final database; make lane-abstract stream-abstract ZSR_PLACED=6_final.odb top-route"; \
	    exit 1; }; \
	done
	$(call handoff_top,base)
	cp $(TOP_WORK)/final/6_final.gds $(HANDOFF)/base/zsr_top/zsr_top.gds
	$(HANDOFF_GDS_CHECK) -rd gds=$(HANDOFF)/base/zsr_top/zsr_top.gds -rd partitions=$(call handoff_gds_partitions,base)
	$(call handoff_deliver,base,zsr_top)

# second revision
handoff-eco-lane:
	$(call handoff_partition,eco,zsr_lane,$(ECO1_RESULTS),eco1)

handoff-eco-stream:
	$(call handoff_partition,eco,zsr_stream,$(ECO2_RESULTS),eco2)

# The ECOs keep the partitions' pins and outlines, so the top's database
# serves both revisions; the partitions' abstracts must show it. The top's
# GDS is merged again from its DEF with the changed partitions.
handoff-eco-top: handoff-need-top handoff-eco-lane handoff-eco-stream
	for level in zsr_lane zsr_stream; do \
	  cmp -s $(TOP_VIEWS)/$$level.lef $(HANDOFF)/eco/$$level/$$level.lef || { \
	    echo "FAIL handoff: $$level's abstract after its ECO differs from the one that the top was built on"; \
	    exit 1; }; \
	done
	$(call handoff_top,eco)
	rm -rf $(HANDOFF_WORK)/eco/zsr_top/gds
	mkdir -p $(HANDOFF_WORK)/eco/zsr_top/gds/results/asap7/zsr_top/base $(HANDOFF_WORK)/eco/zsr_top/gds/logs/asap7/zsr_top/base
	cp $(TOP_WORK)/final/6_final.def $(HANDOFF_WORK)/eco/zsr_top/gds/results/asap7/zsr_top/base/
	$(HANDOFF_ORFS) DESIGN_CONFIG=$(ZSR_ROOT)/flow/zsr_top/config.mk WORK_HOME=$(HANDOFF_WORK)/eco/zsr_top/gds \
	  'ADDITIONAL_GDS=$(HANDOFF)/eco/zsr_lane/zsr_lane.gds $(HANDOFF)/eco/zsr_stream/zsr_stream.gds' do-gds
	cp $(HANDOFF_WORK)/eco/zsr_top/gds/results/asap7/zsr_top/base/6_final.gds $(HANDOFF)/eco/zsr_top/zsr_top.gds
	$(HANDOFF_GDS_CHECK) -rd gds=$(HANDOFF)/eco/zsr_top/zsr_top.gds -rd partitions=$(call handoff_gds_partitions,eco)
	$(call handoff_deliver,eco,zsr_top)

# The band check on a lane with a VDD strap in its lowest band, and with
# the lane's own abstract, which obstructs M6 whole: both must fail.
handoff-bands-bad:
	$(call handoff_need,$(HANDOFF_WORK)/base/zsr_lane/source/6_final.odb,handoff-lane)
	mkdir -p $(HANDOFF_WORK)/bad
	ZSR_BANDS_DB=$(HANDOFF_WORK)/base/zsr_lane/source/6_final.odb ZSR_BAND_PERIOD=$(HANDOFF_BAND_PERIOD) \
	  ZSR_BANDS_BAD=$(HANDOFF_WORK)/bad/strap.odb openroad -no_init -no_splash -exit $(ZSR_ROOT)/flow/handoff/bad_bands.tcl
	if ZSR_BANDS_DB=$(HANDOFF_WORK)/bad/strap.odb ZSR_BAND_PERIOD=$(HANDOFF_BAND_PERIOD) ZSR_BANDS_LEF=$(HANDOFF)/base/zsr_lane/zsr_lane.lef \
	  $(HANDOFF_CHECK_BANDS) > $(HANDOFF_WORK)/bad/bands.out; then \
	  echo "FAIL handoff-bands-bad: the strap in a band and the whole M6 obstruction passed"; exit 1; fi
	grep "^FAIL bands zsr_lane: 1 of [0-9]* M6 shapes lie in a band, first {VDD strap" $(HANDOFF_WORK)/bad/bands.out
	grep "^FAIL bands zsr_lane: 1 of [0-9]* M6 rectangles of .* lie in a band, first {(0 0 " $(HANDOFF_WORK)/bad/bands.out
	@echo "PASS handoff-bands-bad: the band check rejects a strap in a band and an abstract that obstructs the bands"
