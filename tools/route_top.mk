# Clock trees and routing of the top (laypnr in the ORFS make flow)
#
# The stages go on from the top's placement of tools/flow.mk, in its ORFS
# work folder, with the stage settings of flow/lsc_top/route_config.mk and
# the routed partition's views.

TOP_ROUTE_CONFIG := $(abspath flow/lsc_top/route_config.mk)
TOP_ROUTE_RESULTS := $(call orfs_results,lsc_top)
TOP_ROUTE_REPORTS := $(FLOW_BUILD)/lsc_top/reports
TOP_ROUTE_LOGS := $(FLOW_BUILD)/lsc_top/orfs/logs/asap7/lsc_top/base
TOP_ROUTE_ORFS_REPORTS := $(FLOW_BUILD)/lsc_top/orfs/reports/asap7/lsc_top/base
PORT_CLOCK_FILE := $(PORT_ABSTRACT)/clock_slow.txt

# A stage report at one corner reads the flow's single library list, whose
# partition view is the slow one; the FF reports name the fast view instead.
TOP_FAST_REPORT_LIBS := $(abspath $(PORT_ABSTRACT))/lsc_port_fast.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib

# The routed partition's clk_core figures from its pin, which the top's tree and reports
# add to its pins' arrivals.
port_clock_figure = $$(awk '$$1 == "$(1)" {print $$2}' $(PORT_CLOCK_FILE))
PORT_CLOCK_FIGURES = PORT_CLOCK_SINKS=$(call port_clock_figure,clk_core_sinks) \
  PORT_CLOCK_INSERTION_PS=$(call port_clock_figure,clk_core_insertion_mean_ps) \
  PORT_CLOCK_INSERTION_MAX_PS=$(call port_clock_figure,clk_core_insertion_max_ps) \
  PORT_CLOCK_SKEW_PS=$(call port_clock_figure,clk_core_skew_ps)

top_route_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_ROUTE_CONFIG) \
  WORK_HOME=$(FLOW_BUILD)/lsc_top/orfs \
  OPENROAD_EXE=$(PNR_EXE) \
  SYNTH_NETLIST_FILES=$(FLOW_BUILD)/lsc_top/synth/lsc_top.v \
  NUM_CORES=$(PNR_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  PRE_GLOBAL_ROUTE_TCL=$(abspath tools/route_top_grt.tcl) \
  -o $(TOP_ROUTE_RESULTS)/1_2_yosys.v -o $(TOP_ROUTE_RESULTS)/1_2_yosys.sdc

# Stage report on one database at SS unless a corner is given. $(1) stage,
# $(2) database, $(3) report name and $(4) further settings.
define top_stage_report
	$(top_route_orfs) run RUN_SCRIPT=$(abspath flow/lsc_top/route_report.tcl) $(PORT_CLOCK_FIGURES) \
	  CORNERS= REPORT_STAGE=$(1) REPORT_ODB=$(2) REPORT_DIR=$(TOP_ROUTE_REPORTS)/$(or $(3),$(1)) $(4) \
	  > build/lsc_top/$(or $(3),$(1))_report.log 2>&1 || { tail -30 build/lsc_top/$(or $(3),$(1))_report.log; exit 1; }
	@cat $(TOP_ROUTE_REPORTS)/$(or $(3),$(1))/summary.txt
endef

.PHONY: cts-top grt-top route-top final-top
cts-top: build/lsc_top/cts.done
grt-top: build/lsc_top/grt.done
route-top: build/lsc_top/final.done
final-top: build/lsc_top/final.done
.PRECIOUS: build/lsc_top/cts.key build/lsc_top/cts.done build/lsc_top/grt.key build/lsc_top/grt.done build/lsc_top/droute.done build/lsc_top/eco.key build/lsc_top/final.done

# clock trees
build/lsc_top/cts.key: build/lsc_top/place.done build/lsc_port/abstract.done FORCE
	$(call content_key,$(TOP_ROUTE_RESULTS)/3_place.odb $(PORT_ABSTRACT)/lsc_port_slow.lib $(PORT_ABSTRACT)/lsc_port_fast.lib $(PORT_CLOCK_FILE) $(wildcard flow/lsc_top/cts*.tcl) flow/common/scan_reorder.tcl flow/lsc_top/route_config.mk flow/lsc_port/route_rc.tcl $(FLOW_SDC_lsc_top))

build/lsc_top/cts.done: build/lsc_top/cts.key
	rm -f $(TOP_ROUTE_RESULTS)/4_*
	$(top_route_orfs) do-cts $(PORT_CLOCK_FIGURES) > build/lsc_top/cts.log 2>&1 || { tail -30 build/lsc_top/cts.log; exit 1; }
	@grep "clk_core insertion" build/lsc_top/cts.log
	$(call top_stage_report,cts,4_cts.odb,cts,REPORT_MODE=func)
	touch $@

# global route
# Detailed routing starts only from a global route with no real track over.
# An edge may stand over the capacity that the layer reserve leaves, but
# only where the router reports free tracks on every such edge (GRT-9010),
# and after the first route on no more than a few edges; more means a
# placement to mend first. The detailed router's markers then decide: T23
# left one M2 edge one track over the reserve, at clock leaves in the strip,
# and routed with no marker, while T17a's edge below the SRAM row left a
# knot of 23.
TOP_GRT_RESERVE_EDGES := 3

build/lsc_top/grt.key: build/lsc_top/cts.done FORCE
	$(call content_key,flow/lsc_top/route_grt_layers.tcl tools/route_top_grt.tcl)

build/lsc_top/grt.done: build/lsc_top/grt.key build/lsc_top/cts.done
	rm -f $(TOP_ROUTE_RESULTS)/5_* $(TOP_ROUTE_ORFS_REPORTS)/congestion*.rpt
	$(top_route_orfs) do-5_1_grt > build/lsc_top/grt.log 2>&1 || { tail -30 build/lsc_top/grt.log; exit 1; }
	$(call top_stage_report,grt,5_1_grt.odb,grt,REPORT_MODE=func)
	@grep -h -B10 "^Total" $(TOP_ROUTE_LOGS)/5_1_grt.log | tail -11
	@overflow=$$(awk '/^Total/ {print $$NF}' $(TOP_ROUTE_LOGS)/5_1_grt.log | tail -1); \
	  case "$$overflow" in ''|*[!0-9]*) echo "global route: no overflow figure read"; exit 1;; esac; \
	  if [ "$$overflow" -gt $(TOP_GRT_RESERVE_EDGES) ]; then echo "global route overflow $$overflow"; exit 1; fi; \
	  if [ "$$overflow" != "0" ] && ! grep -q "GRT-9010" $(TOP_ROUTE_LOGS)/5_1_grt.log; then \
	    echo "global route overflow $$overflow, with no word on free tracks"; exit 1; fi; \
	  echo "global route overflow $$overflow, over the reserve only"
	@over=$$(grep -h "GRT-9010" $(TOP_ROUTE_LOGS)/5_1_grt.log | grep -vc "all have free tracks"); \
	  if [ "$$over" != "0" ]; then echo "global route: $$over routes over real capacity"; exit 1; fi
	@for report in $(TOP_ROUTE_ORFS_REPORTS)/congestion*.rpt; do \
	  if [ -s "$$report" ] && ! grep -q "GRT-9010" $(TOP_ROUTE_LOGS)/5_1_grt.log; then \
	    echo "global route overflow in $$report, with no word on free tracks"; exit 1; fi; \
	done
	@grep -h "GRT-9010" $(TOP_ROUTE_LOGS)/5_1_grt.log | tail -1
	touch $@

# detailed route and filler cells
# Every marker that the router leaves counts as a failure.
build/lsc_top/droute.done: build/lsc_top/grt.done
	$(top_route_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > build/lsc_top/droute.log 2>&1 || { tail -30 build/lsc_top/droute.log; exit 1; }
	@markers=$$(grep -o "Number of violations = [0-9]*" $(TOP_ROUTE_LOGS)/5_2_route.log | tail -1 | grep -o "[0-9]*$$"); \
	  echo "router DRC markers $$markers"; \
	  if [ "$$markers" != "0" ] || [ -s $(TOP_ROUTE_ORFS_REPORTS)/5_route_drc.rpt ]; then exit 1; fi
	$(call top_stage_report,route,5_route.odb,route,REPORT_MODE=func)
	touch $@

# ECO, then the final report, DEF and GDS with the partitions' and SRAMs'
# layouts merged, and the reports by mode and corner
# tools/route_top_eco.tcl times the routed top in func and shift at SS and FF
# at once, repairs hold with a margin in all four and routes the new cells;
# its database stands where the flow's fill step would leave one. A router
# marker or wiring fault after it fails the stage.
TOP_ECO_HOLD_MARGIN_PS := 10
TOP_ECO_SETUP_MARGIN_PS := 5
build/lsc_top/eco.key: build/lsc_top/droute.done FORCE
	$(call content_key,tools/route_top_eco.tcl flow/lsc_top/clock_insertion.tcl flow/lsc_top/route_config.mk,$(TOP_ECO_HOLD_MARGIN_PS) $(TOP_ECO_SETUP_MARGIN_PS))

build/lsc_top/final.done: build/lsc_top/droute.done build/lsc_top/eco.key
	rm -f $(TOP_ROUTE_RESULTS)/6_* $(TOP_ROUTE_REPORTS)/eco/summary.txt
	@mkdir -p $(TOP_ROUTE_REPORTS)/eco
	$(top_route_orfs) run RUN_SCRIPT=$(abspath tools/route_top_eco.tcl) $(PORT_CLOCK_FIGURES) \
	  ECO_INPUT=$(TOP_ROUTE_RESULTS)/5_route.odb ECO_OUTPUT=$(TOP_ROUTE_RESULTS)/6_1_fill.odb \
	  ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN_PS) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN_PS) \
	  ECO_REPORT=$(TOP_ROUTE_REPORTS)/eco/summary.txt > build/lsc_top/eco.log 2>&1
	@if [ ! -s $(TOP_ROUTE_REPORTS)/eco/summary.txt ] || [ ! -s $(TOP_ROUTE_RESULTS)/6_1_fill.odb ]; then \
	  tail -30 build/lsc_top/eco.log; echo "the ECO stage ended without its database or summary"; exit 1; fi
	@cat $(TOP_ROUTE_REPORTS)/eco/summary.txt
	@awk '$$1 == "router_markers" || $$1 == "wiring_faults" { if ($$2 != "0") bad = 1 } END { exit bad }' \
	  $(TOP_ROUTE_REPORTS)/eco/summary.txt || { echo "the ECO left router markers or wiring faults"; exit 1; }
	$(top_route_orfs) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > build/lsc_top/final.log 2>&1 || { tail -30 build/lsc_top/final.log; exit 1; }
	cp $(TOP_ROUTE_RESULTS)/6_final.def build/lsc_top/final.def
	cp $(TOP_ROUTE_RESULTS)/6_final.gds build/lsc_top/final.gds
	$(call top_stage_report,final,6_final.odb,final_func,REPORT_MODE=func)
	$(call top_stage_report,final,6_final.odb,final_shift,REPORT_MODE=shift)
	$(call top_stage_report,final,6_final.odb,final_fast,REPORT_MODE=func CORNER=BC ADDITIONAL_LIBS='$(TOP_FAST_REPORT_LIBS)')
	$(call top_stage_report,final,6_final.odb,final_fast_shift,REPORT_MODE=shift CORNER=BC ADDITIONAL_LIBS='$(TOP_FAST_REPORT_LIBS)')
	touch $@

# picture of the routed top
.PHONY: image-top
image-top: build/lsc_top/final.done
	$(top_route_orfs) run OPENROAD_EXE=$(VIEW_EXE) RUN_SCRIPT=$(abspath flow/common/layout_image.tcl) \
	  IMAGE_DEF=$(FLOW_BUILD)/lsc_top/final.def IMAGE_FILE=$(FLOW_BUILD)/lsc_top/final.png IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_lsc_top) \
	  > build/lsc_top/final_image.log 2>&1 || { tail -30 build/lsc_top/final_image.log; exit 1; }
