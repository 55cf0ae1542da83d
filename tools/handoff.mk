# View sessions of the hand-off (laypnr as the timer)
#
# The top's LEF, SPEF and timing view per corner, and each level's
# constraints per mode, from the last routed databases. Nothing here builds
# a layout: a missing database stops the session with its name.

HANDOFF_VIEWS ?= build/handoff_views
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
TOP_VIEWS := $(HANDOFF_VIEWS)/lsc_top
PORT_MODE_VIEWS := $(HANDOFF_VIEWS)/lsc_port
TOP_FINAL_ODB := $(call orfs_results,lsc_top)/6_final.odb
PORT_FINAL_ODB := $(call orfs_results,lsc_port)/6_final.odb

# libraries per corner, each with the partition's view of that corner
TYPICAL_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)
HANDOFF_CELL_LIBS_slow = $(SLOW_LIBS)
HANDOFF_CELL_LIBS_typical = $(TYPICAL_LIBS)
HANDOFF_CELL_LIBS_fast = $(HIER_FAST_LIBS)
handoff_top_libs = $(HANDOFF_CELL_LIBS_$(1)) $(SRAM_LIBS) $(PORT_ABSTRACT)/lsc_port_$(1).lib

view_session = PLATFORM_DIR=$(PLATFORM_DIR) VIEW_RC=$(abspath flow/lsc_port/route_rc.tcl) \
  VIEW_RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  $(PNR_EXE) -exit -no_splash -threads $(HANDOFF_THREADS) -log $(1) scripts/handoff_views.tcl > /dev/null 2>&1 \
  || { tail -20 $(1); exit 1; }

.PHONY: handoff-views
handoff-views: $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/lsc_top_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(TOP_VIEWS)/lsc_top_$(mode).sdc $(PORT_MODE_VIEWS)/lsc_port_$(mode).sdc)

$(TOP_FINAL_ODB) $(PORT_FINAL_ODB):
	@echo "hand-off: no $@ (the level's routed database)"; exit 1

# The timing view is written from constraints without set_driving_cell,
# which would count the clock pins' driver into every arc, as for the
# partition's views.
$(TOP_VIEWS)/view.sdc: constraints/lsc_top.sdc
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

# one corner a session: SPEF, timing view, and the LEF with the slow one
$(TOP_VIEWS)/lsc_top_%.lib: $(TOP_FINAL_ODB) $(PORT_ABSTRACT)/lsc_port_%.lib $(TOP_VIEWS)/view.sdc scripts/handoff_views.tcl
	@rm -f $(TOP_VIEWS)/lsc_top_$*.*
	VIEW_LIBS="$(call handoff_top_libs,$*)" VIEW_ODB=$(TOP_FINAL_ODB) VIEW_SDC=$(abspath $(TOP_VIEWS))/view.sdc \
	VIEW_DIR=$(abspath $(TOP_VIEWS)) VIEW_CORNER=$* VIEW_LEF=$(filter slow,$*) \
	$(call view_session,$(TOP_VIEWS)/views_$*.log)
	@test -s $@ || { echo "hand-off: the $* session wrote no timing view"; exit 1; }

# one mode a session, at SS, on the slow session's parasitics
$(TOP_VIEWS)/lsc_top_%.sdc: $(TOP_VIEWS)/lsc_top_slow.lib constraints/lsc_top.sdc
	VIEW_LIBS="$(call handoff_top_libs,slow)" VIEW_ODB=$(TOP_FINAL_ODB) VIEW_SDC=$(abspath constraints/lsc_top.sdc) \
	VIEW_SPEF=$(abspath $(TOP_VIEWS))/lsc_top_slow.spef VIEW_DIR=$(abspath $(TOP_VIEWS)) VIEW_MODE=$* \
	$(call view_session,$(TOP_VIEWS)/mode_$*.log)
	@test -s $@ || { echo "hand-off: the $* session wrote no constraints"; exit 1; }

$(PORT_MODE_VIEWS)/lsc_port_%.sdc: $(PORT_FINAL_ODB) $(PORT_ABSTRACT)/lsc_port_slow.spef constraints/lsc_port.sdc scripts/handoff_views.tcl
	@mkdir -p $(@D)
	VIEW_LIBS="$(SLOW_LIBS)" VIEW_ODB=$(PORT_FINAL_ODB) VIEW_SDC=$(abspath constraints/lsc_port.sdc) \
	VIEW_SPEF=$(PORT_ABSTRACT)/lsc_port_slow.spef VIEW_DIR=$(abspath $(PORT_MODE_VIEWS)) VIEW_MODE=$* \
	$(call view_session,$(PORT_MODE_VIEWS)/mode_$*.log)
	@test -s $@ || { echo "hand-off: the $* session wrote no constraints"; exit 1; }

# The top's timing view against flat timing, on a few boundary paths at SS
# and FF, with the same plain constraints in both sessions
HANDOFF_COMPARE := $(HANDOFF_VIEWS)/compare
compare_corner = $(if $(filter slow,$(1)),SS,FF)

.PHONY: handoff-compare
.SECONDARY: $(foreach corner,slow fast,$(HANDOFF_COMPARE)/flat_$(corner).tsv $(HANDOFF_COMPARE)/view_$(corner).tsv)
handoff-compare: $(HANDOFF_COMPARE)/compare_slow.rst $(HANDOFF_COMPARE)/compare_fast.rst

$(HANDOFF_COMPARE)/wrapper.v: $(call orfs_results,lsc_top)/6_final.v scripts/handoff_compare.py
	@mkdir -p $(@D)
	python3 scripts/handoff_compare.py wrapper $< lsc_top $@

$(HANDOFF_COMPARE)/flat_%.tsv: $(TOP_VIEWS)/lsc_top_%.lib scripts/handoff_compare.tcl
	@mkdir -p $(@D)
	COMPARE_KIND=flat COMPARE_LIBS="$(HANDOFF_CELL_LIBS_$*) $(SRAM_LIBS)" COMPARE_TOP=lsc_top COMPARE_PORT=lsc_port \
	COMPARE_NETLISTS="$(call orfs_results,lsc_top)/6_final.v $(call orfs_results,lsc_port)/6_final.v" \
	COMPARE_TOP_SPEF=$(TOP_VIEWS)/lsc_top_$*.spef COMPARE_PORT_SPEF=$(PORT_ABSTRACT)/lsc_port_$*.spef COMPARE_OUT=$@ \
	$(PNR_EXE) -exit -no_splash -threads $(HANDOFF_THREADS) -log $(@D)/flat_$*.log scripts/handoff_compare.tcl > /dev/null 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/flat_$*.log; exit 1; }

$(HANDOFF_COMPARE)/view_%.tsv: $(TOP_VIEWS)/lsc_top_%.lib $(HANDOFF_COMPARE)/wrapper.v scripts/handoff_compare.tcl
	COMPARE_KIND=view COMPARE_LIBS="$(HANDOFF_CELL_LIBS_$*) $(abspath $(TOP_VIEWS))/lsc_top_$*.lib" COMPARE_TOP=lsc_top_view \
	COMPARE_NETLISTS=$(HANDOFF_COMPARE)/wrapper.v COMPARE_OUT=$@ \
	$(PNR_EXE) -exit -no_splash -threads $(HANDOFF_THREADS) -log $(@D)/view_$*.log scripts/handoff_compare.tcl > /dev/null 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/view_$*.log; exit 1; }

$(HANDOFF_COMPARE)/compare_%.rst: $(HANDOFF_COMPARE)/flat_%.tsv $(HANDOFF_COMPARE)/view_%.tsv
	python3 scripts/handoff_compare.py table $(call compare_corner,$*) $^ $@
