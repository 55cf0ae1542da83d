# Synthesis (gatesyn) and layout (laypnr in the ORFS make flow) of both levels

include flow/settings.mk

# The settings are for ORFS, which reads them again; other recipes of the
# project do not see them.
unexport PLATFORM CORNER ASAP7_USE_VT FLOW_ROOT

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PNR_THREADS ?= 8
SYNTH_EXE := $(shell command -v gatesyn)
PNR_EXE := $(shell command -v laypnr)
VIEW_EXE := $(shell command -v openroad)
FLOW_BUILD := $(abspath build)

# slow corner libraries, LVT first
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_NAMES := fakeram_256x128 fakeram7_256x32
SRAM_LIBS := $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
SRAM_LEFS := $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)

# The route stages' scripts, which the floorplan and placement keys leave out
# so that a change there reruns only the route stages.
FLOW_ROUTE_FILES := $(wildcard flow/*/cts_*.tcl flow/*/capture_tree.tcl flow/*/route_*)
flow_stage_files = $(filter-out $(FLOW_ROUTE_FILES),$(wildcard flow/$(1)/*))

# per level
PORT_ABSTRACT := $(FLOW_BUILD)/lsc_port/views
SYNTH_MACRO_LIBS_lsc_port :=
SYNTH_MACRO_LIBS_lsc_top := $(PORT_ABSTRACT)/lsc_port_slow.lib $(SRAM_LIBS)
SYNTH_MACRO_LEFS_lsc_port :=
SYNTH_MACRO_LEFS_lsc_top := $(PORT_ABSTRACT)/lsc_port.lef $(SRAM_LEFS)
SYNTH_BLACKBOXES_lsc_port :=
SYNTH_BLACKBOXES_lsc_top := lsc_port
IMAGE_RESOLUTION_lsc_port := 0.1
IMAGE_RESOLUTION_lsc_top := 0.5

# content keys
# A stage's key file holds a hash of its inputs and is rewritten only when
# that hash changes, so the stage reruns on a change of content and never on
# a date alone. ORFS's own rules are bypassed with its do- targets and with
# -o on the synthesis results.
define content_key
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# ORFS on one level, with the synthesis netlist taken as given
orfs_results = $(FLOW_BUILD)/$(1)/orfs/results/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
  WORK_HOME=$(FLOW_BUILD)/$(1)/orfs \
  OPENROAD_EXE=$(PNR_EXE) \
  SYNTH_NETLIST_FILES=$(FLOW_BUILD)/$(1)/synth/$(1).v \
  NUM_CORES=$(PNR_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(call orfs_results,$(1))/1_2_yosys.v -o $(call orfs_results,$(1))/1_2_yosys.sdc

.PHONY: flow flow-port flow-top FORCE
flow: flow-port flow-top
flow-port: build/lsc_port/place.done
flow-top: build/lsc_top/place.done
FORCE:
.PRECIOUS: build/%/synth.key build/%/synth/netlist.done build/%/floorplan.key build/%/floorplan.done build/%/place.key build/%/place.done

# synthesis
build/%/synth.key: FORCE
	$(call content_key,$(sort $(FLOW_RTL_$*) $(wildcard rtl/*.sv)) $(FLOW_SDC_$*) tools/synth.tcl tools/flow.mk flow/settings.mk $(SYNTH_MACRO_LIBS_$*) $(SYNTH_MACRO_LEFS_$*),$(SYNTH_EXE) $(FLOW_SDC_$*) $(FLOW_SYNTH_DONT_USE) $(SLOW_LIBS))

build/lsc_top/synth.key: build/lsc_port/abstract.done

build/%/synth/netlist.done: build/%/synth.key
	@mkdir -p $(@D)
	@echo "synthesis of $* from $(notdir $(FLOW_SDC_$*))"
	SYNTH_TOP=$* SYNTH_OUT=$(@D) SYNTH_THREADS=$(PNR_THREADS) \
	SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS_$*)' \
	SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SYNTH_LEFS='$(CELL_LEFS) $(SYNTH_MACRO_LEFS_$*)' \
	SYNTH_DONT_USE='$(FLOW_SYNTH_DONT_USE)' SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES_$*)' \
	SYNTH_RTL='$(FLOW_RTL_$*)' SYNTH_RTL_DIR=$(abspath rtl) SYNTH_SDC=$(FLOW_SDC_$*) \
	$(SYNTH_EXE) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042|Error" $(@D)/synth.log || true
	touch $@

# floorplan
build/%/floorplan.key: build/%/synth/netlist.done FORCE
	$(call content_key,build/$*/synth/$*.v $(FLOW_SDC_$*) $(call flow_stage_files,$*) $(wildcard flow/common/*) flow/settings.mk tools/flow.mk $(SYNTH_MACRO_LEFS_$*))

build/%/floorplan.done: build/%/floorplan.key
	@mkdir -p $(call orfs_results,$*)
	cp build/$*/synth/$*.v $(call orfs_results,$*)/1_2_yosys.v
	cp $(FLOW_SDC_$*) $(call orfs_results,$*)/1_2_yosys.sdc
	$(MAKE) --no-print-directory build/$*/outline.mk
	$(call orfs,$*) do-1_synth do-floorplan > build/$*/floorplan.log 2>&1 || { tail -30 build/$*/floorplan.log; exit 1; }
	$(call orfs,$*) run RUN_SCRIPT=$(abspath flow/common/floorplan_def.tcl) STAGE_DEF=$(FLOW_BUILD)/$*/floorplan.def \
	  > build/$*/floorplan_def.log 2>&1 || { tail -30 build/$*/floorplan_def.log; exit 1; }
	touch $@

# The partition's outline follows from its netlist.
build/lsc_port/outline.mk: build/lsc_port/synth/netlist.done flow/lsc_port/outline.tcl flow/lsc_port/config.mk
	$(call orfs,lsc_port) run RUN_SCRIPT=$(abspath flow/lsc_port/outline.tcl) \
	  OUTLINE_NETLIST=$(FLOW_BUILD)/lsc_port/synth/lsc_port.v OUTLINE_FILE=$(FLOW_BUILD)/lsc_port/outline.mk \
	  > build/lsc_port/outline.log 2>&1 || { tail -20 build/lsc_port/outline.log; exit 1; }
	@grep "^outline:" build/lsc_port/outline.log

# The top's outline follows from the partition's.
build/lsc_top/outline.mk: build/lsc_top/synth/netlist.done flow/lsc_top/outline.tcl flow/lsc_top/geometry.tcl flow/lsc_top/config.mk
	$(call orfs,lsc_top) run RUN_SCRIPT=$(abspath flow/lsc_top/outline.tcl) \
	  OUTLINE_NETLIST=$(FLOW_BUILD)/lsc_top/synth/lsc_top.v OUTLINE_FILE=$(FLOW_BUILD)/lsc_top/outline.mk \
	  > build/lsc_top/outline.log 2>&1 || { tail -20 build/lsc_top/outline.log; exit 1; }
	@grep "^outline:" build/lsc_top/outline.log

# placement
build/%/place.key: build/%/floorplan.done FORCE
	$(call content_key,$(call orfs_results,$*)/2_floorplan.odb $(FLOW_SDC_$*) $(call flow_stage_files,$*) $(wildcard flow/common/*) flow/settings.mk tools/flow.mk)

build/%/place.done: build/%/place.key
	$(call orfs,$*) do-place > build/$*/place.log 2>&1 || { tail -30 build/$*/place.log; exit 1; }
	$(call orfs,$*) run RUN_SCRIPT=$(abspath flow/common/placed_report.tcl) \
	  PLACED_DEF=$(FLOW_BUILD)/$*/placed.def PLACED_REPORTS=$(FLOW_BUILD)/$*/reports \
	  > build/$*/placed_report.log 2>&1 || { tail -30 build/$*/placed_report.log; exit 1; }
	for mode in func shift; do \
	  $(call orfs,$*) run RUN_SCRIPT=$(abspath flow/common/mode_report.tcl) \
	    REPORT_MODE=$$mode REPORT_SDC=$(FLOW_SDC_$*) REPORT_DIR=$(FLOW_BUILD)/$*/reports/$$mode \
	    > build/$*/mode_report_$$mode.log 2>&1 || { tail -30 build/$*/mode_report_$$mode.log; exit 1; }; \
	done
	$(call orfs,$*) run OPENROAD_EXE=$(VIEW_EXE) RUN_SCRIPT=$(abspath flow/common/layout_image.tcl) \
	  IMAGE_DEF=$(FLOW_BUILD)/$*/placed.def IMAGE_FILE=$(FLOW_BUILD)/$*/placed.png IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_$*) \
	  > build/$*/image.log 2>&1 || { tail -30 build/$*/image.log; exit 1; }
	@cat build/$*/reports/summary.txt build/$*/reports/func/summary.txt build/$*/reports/shift/summary.txt
	touch $@

# floorplan checks
CHECK_LEFS_lsc_port := $(CELL_LEFS)
CHECK_LEFS_lsc_top := $(CELL_LEFS) $(SRAM_LEFS) $(PORT_ABSTRACT)/lsc_port.lef
FLOORPLAN_CASE := tests/cases/floorplan_bad

.PHONY: check-floorplan check-floorplan-port check-floorplan-top check-floorplan-bad
check-floorplan: check-floorplan-port check-floorplan-top check-floorplan-bad

check-floorplan-port: build/lsc_port/place.done
	python3 scripts/check_floorplan.py lsc_port build/lsc_port/floorplan.def build/lsc_port/placed.def flow/lsc_port/config.mk $(CHECK_LEFS_lsc_port)

check-floorplan-top: build/lsc_top/place.done
	python3 scripts/check_floorplan.py lsc_top build/lsc_top/floorplan.def build/lsc_top/placed.def flow/lsc_top/config.mk $(CHECK_LEFS_lsc_top)

# The check must reject a floorplan with known faults.
check-floorplan-bad:
	@mkdir -p build
	@if python3 scripts/check_floorplan.py lsc_top $(FLOORPLAN_CASE)/floorplan.def $(FLOORPLAN_CASE)/placed.def \
	  $(FLOORPLAN_CASE)/config.mk $(FLOORPLAN_CASE)/cells.lef > build/check_floorplan_bad.log; then \
	  echo "the faulty floorplan passed the check"; exit 1; \
	else \
	  echo "the faulty floorplan failed the check, as it must"; \
	fi
	@grep -q "^FAIL: aspect ratio" build/check_floorplan_bad.log || { echo "the faulty floorplan's 1:1 outline was not failed"; exit 1; }
