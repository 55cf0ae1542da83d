# Flat timing, clock trees and capture across the hierarchy (laypnr as the timer)
#
# Each session reads the top's and the partition's final netlists and
# parasitics from the levels' sign-off output folders, at one corner and in
# one mode. Four sessions of 2.3 GB each may run side by side (make -j 4).

HIER_BUILD ?= build/hier
HIER_TOP_DIR ?= build/signoff/lsc_top
HIER_PORT_DIR ?= build/signoff/lsc_port
HIER_SDC ?= constraints/lsc_top.sdc
HIER_THREADS ?= 1
HIER_SESSIONS := SS_func SS_shift FF_func FF_shift
CAPTURE_TOP_REPORT ?= $(HIER_BUILD)/capture_top.rst
CAPTURE_TOP_WORST ?= $(HIER_BUILD)/capture_worst.rst

# fast corner libraries, as the slow ones of tools/flow.mk
HIER_FAST_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz)
HIER_LIBS_SS := $(SLOW_LIBS) $(SRAM_LIBS)
HIER_LIBS_FF := $(HIER_FAST_LIBS) $(SRAM_LIBS)

HIER_INPUTS := $(foreach dir,$(HIER_TOP_DIR) $(HIER_PORT_DIR),$(dir)/layout/final.v $(dir)/parasitics/SS.spef $(dir)/parasitics/FF.spef)
hier_session = $(HIER_BUILD)/flat/$(1)/summary.txt

.PHONY: flat-timing clock-report capture-top hier-stand-in

# A missing input stops the session with its name.
$(HIER_INPUTS):
	@echo "flat timing: no $@ (the level's sign-off outputs, or a stand-in from make hier-stand-in)"; exit 1

# one session: corner and mode from the folder's name
$(HIER_BUILD)/flat/%/summary.txt: $(HIER_INPUTS) $(HIER_SDC) scripts/flat_timing.tcl scripts/flat_clocks.tcl scripts/capture_arrivals.tcl
	@mkdir -p $(@D)
	@rm -f $(@D)/*
	corner=$(word 1,$(subst _, ,$*)); mode=$(word 2,$(subst _, ,$*)); \
	FLAT_OUT=$(abspath $(@D)) FLAT_CORNER=$$corner FLAT_MODE=$$mode FLAT_ROOT=$(abspath .) \
	FLAT_LIBS="$(if $(filter SS_%,$*),$(HIER_LIBS_SS),$(HIER_LIBS_FF))" FLAT_MACROS="$(SRAM_NAMES)" \
	FLAT_TOP=lsc_top FLAT_PORT=lsc_port FLAT_PORT_COUNT=8 FLAT_SDC=$(abspath $(HIER_SDC)) \
	FLAT_TOP_NETLIST=$(abspath $(HIER_TOP_DIR))/layout/final.v FLAT_TOP_SPEF=$(abspath $(HIER_TOP_DIR))/parasitics/$$corner.spef \
	FLAT_PORT_NETLIST=$(abspath $(HIER_PORT_DIR))/layout/final.v FLAT_PORT_SPEF=$(abspath $(HIER_PORT_DIR))/parasitics/$$corner.spef \
	$(PNR_EXE) -exit -no_splash -threads $(HIER_THREADS) -log $(@D)/session.log scripts/flat_timing.tcl > /dev/null 2>&1 \
	  || { rm -f $@; tail -20 $(@D)/session.log; exit 1; }

flat-timing: $(foreach session,$(HIER_SESSIONS),$(call hier_session,$(session)))
	python3 scripts/flat_timing_report.py --out $(HIER_BUILD)/flat_timing.rpt \
	  $(foreach session,$(HIER_SESSIONS),$(subst _,/,$(session))=$(HIER_BUILD)/flat/$(session))

clock-report: $(call hier_session,SS_func) $(call hier_session,FF_func)
	python3 scripts/clock_report.py --out $(HIER_BUILD)/clock_report.rpt \
	  SS=$(HIER_BUILD)/flat/SS_func FF=$(HIER_BUILD)/flat/FF_func

capture-top: $(call hier_session,SS_func) $(call hier_session,FF_func)
	python3 scripts/capture_report.py --slack --table $(CAPTURE_TOP_REPORT) --worst $(CAPTURE_TOP_WORST) \
	  $(foreach corner,SS FF,$(foreach port,0 1 2 3 4 5 6 7,$(corner)/u_port$(port)=$(HIER_BUILD)/flat/$(corner)_func/capture_u_port$(port).tsv))

# Lanes behind the top's port buffers: the arrivals of a small netlist with
# four faulty lanes among sixteen good ones. The report must fail on those
# four alone.
CAPTURE_BUFFERS_CASE := tests/cases/capture_buffers_bad
CAPTURE_BUFFERS_OUT := $(HIER_BUILD)/capture_buffers
CAPTURE_BUFFERS_LIBS := $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

.PHONY: check-capture-buffers-bad
check-hierarchy-bad: check-capture-buffers-bad
check-capture-buffers-bad:
	@mkdir -p $(CAPTURE_BUFFERS_OUT)
	python3 $(CAPTURE_BUFFERS_CASE)/netlist.py > $(CAPTURE_BUFFERS_OUT)/netlist.v
	CAPTURE_LIBS="$(CAPTURE_BUFFERS_LIBS)" CAPTURE_NETLIST=$(CAPTURE_BUFFERS_OUT)/netlist.v CAPTURE_TOP=lsc_top \
	CAPTURE_SDC=$(CAPTURE_BUFFERS_CASE)/constraints.sdc CAPTURE_INSTANCE=u_port0 CAPTURE_PINS=rx0 \
	CAPTURE_ARRIVALS=$(CAPTURE_BUFFERS_OUT)/capture_u_port0.tsv \
	$(PNR_EXE) -exit -no_splash -threads 1 -log $(CAPTURE_BUFFERS_OUT)/session.log scripts/capture_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(CAPTURE_BUFFERS_OUT)/session.log; exit 1; }
	@python3 scripts/capture_report.py --slack SS/u_port0=$(CAPTURE_BUFFERS_OUT)/capture_u_port0.tsv > $(CAPTURE_BUFFERS_OUT)/report.txt; \
	  lanes=$$(sed -n 's/^MISS .* lane \([0-9]*\) .*/\1/p' $(CAPTURE_BUFFERS_OUT)/report.txt | sort -nu | tr '\n' ' '); \
	  if ! grep -q "^capture: FAIL" $(CAPTURE_BUFFERS_OUT)/report.txt; then \
	    cat $(CAPTURE_BUFFERS_OUT)/report.txt; echo "the faulty lanes behind port buffers passed the capture report"; exit 1; \
	  elif [ "$$lanes" != "3 5 6 9 " ]; then \
	    echo "the capture report failed lanes $$(echo $$lanes) behind port buffers, not 3 5 6 9"; exit 1; \
	  else \
	    echo "the faulty lanes behind port buffers failed the capture report, as they must (lanes $$(echo $$lanes))"; \
	  fi

# Stand-in for the top before it is routed: the netlist of its placed
# database and the placement's wire estimates, in sign-off's folder layout.
hier-stand-in: $(call orfs_results,lsc_top)/3_place.odb
	PLACED_ODB=$< PLACED_SDC=$(call orfs_results,lsc_top)/3_place.sdc PLACED_LIBS="$(SLOW_LIBS) $(SYNTH_MACRO_LIBS_lsc_top)" \
	PLACED_RC=$(abspath flow/lsc_port/route_rc.tcl) PLATFORM_DIR=$(PLATFORM_DIR) PLACED_OUT=$(abspath $(HIER_BUILD))/stand_in/lsc_top \
	$(PNR_EXE) -exit -no_splash -threads $(HIER_THREADS) -log $(HIER_BUILD)/stand_in.log scripts/placed_netlist.tcl > /dev/null 2>&1 \
	  || { tail -20 $(HIER_BUILD)/stand_in.log; exit 1; }

# utilization and Vt mix
# A layout is given as LEVEL/STAGE=FILE, a DEF or a database. A database is
# written out as DEF first.
UTILIZATION_LAYOUTS ?= lsc_port/placed=build/lsc_port/placed.def lsc_port/final=build/lsc_port/final.def \
  lsc_top/placed=build/lsc_top/placed.def lsc_top/final=build/lsc_top/final.def
layout_name = $(firstword $(subst =, ,$(1)))
layout_file = $(word 2,$(subst =, ,$(1)))
layout_def = $(if $(filter %.odb,$(call layout_file,$(1))),$(HIER_BUILD)/layouts/$(subst /,_,$(call layout_name,$(1))).def,$(call layout_file,$(1)))

.PHONY: utilization
utilization:
	@mkdir -p $(HIER_BUILD)/layouts
	$(foreach layout,$(filter %.odb,$(UTILIZATION_LAYOUTS)),\
	  LAYOUT_ODB=$(call layout_file,$(layout)) LAYOUT_DEF=$(call layout_def,$(layout)) \
	  $(PNR_EXE) -exit -no_splash -threads $(HIER_THREADS) scripts/layout_def.tcl > $(call layout_def,$(layout)).log 2>&1 \
	  || { tail -20 $(call layout_def,$(layout)).log; exit 1; };)
	python3 scripts/check_floorplan.py --utilization \
	  $(foreach layout,$(UTILIZATION_LAYOUTS),$(call layout_name,$(layout))=$(call layout_def,$(layout))) \
	  $(CHECK_LEFS_lsc_top) > $(HIER_BUILD)/utilization.rpt; status=$$?; cat $(HIER_BUILD)/utilization.rpt; exit $$status
