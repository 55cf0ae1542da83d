# Clock trees, routing and finishing of the partition (laypnr in the ORFS make flow)
#
# The stages go on from the placement of tools/flow.mk, in its ORFS work
# folder, with the stage settings of flow/lsc_port/route_config.mk.

ROUTE_CONFIG := $(abspath flow/lsc_port/route_config.mk)
ROUTE_RESULTS := $(call orfs_results,lsc_port)
ROUTE_REPORTS := $(FLOW_BUILD)/lsc_port/reports
ROUTE_LOGS := $(FLOW_BUILD)/lsc_port/orfs/logs/asap7/lsc_port/base
ROUTE_ORFS_REPORTS := $(FLOW_BUILD)/lsc_port/orfs/reports/asap7/lsc_port/base
route_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROUTE_CONFIG) \
  WORK_HOME=$(FLOW_BUILD)/lsc_port/orfs \
  OPENROAD_EXE=$(PNR_EXE) \
  SYNTH_NETLIST_FILES=$(FLOW_BUILD)/lsc_port/synth/lsc_port.v \
  NUM_CORES=$(PNR_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  -o $(ROUTE_RESULTS)/1_2_yosys.v -o $(ROUTE_RESULTS)/1_2_yosys.sdc

# Stage report on one database: timing, clocks and capture arrivals, at SS
# unless a corner is given. $(1) stage, $(2) database, $(3) report name and
# $(4) further settings.
define stage_report
	$(route_orfs) run RUN_SCRIPT=$(abspath flow/lsc_port/route_report.tcl) \
	  CORNERS= REPORT_STAGE=$(1) REPORT_ODB=$(2) REPORT_DIR=$(ROUTE_REPORTS)/$(or $(3),$(1)) $(4) \
	  > build/lsc_port/$(or $(3),$(1))_report.log 2>&1 || { tail -30 build/lsc_port/$(or $(3),$(1))_report.log; exit 1; }
	@cat $(ROUTE_REPORTS)/$(or $(3),$(1))/summary.txt
endef

.PHONY: route-port cts-port grt-port capture-port check-capture-bad port-views
cts-port: build/lsc_port/cts.done
grt-port: build/lsc_port/grt.done
route-port: capture-port
port-views: build/lsc_port/abstract.done
.PRECIOUS: build/lsc_port/cts.key build/lsc_port/cts.done build/lsc_port/grt.done build/lsc_port/droute.done build/lsc_port/final.done

# clock trees
build/lsc_port/cts.key: build/lsc_port/place.done FORCE
	$(call content_key,$(ROUTE_RESULTS)/3_place.odb $(wildcard flow/lsc_port/cts*.tcl) flow/lsc_port/capture_tree.tcl flow/lsc_port/route_config.mk flow/lsc_port/route_rc.tcl tools/route.mk $(FLOW_SDC_lsc_port))

build/lsc_port/cts.done: build/lsc_port/cts.key
	rm -f $(ROUTE_RESULTS)/4_*
	$(route_orfs) do-cts > build/lsc_port/cts.log 2>&1 || { tail -30 build/lsc_port/cts.log; exit 1; }
	$(call stage_report,cts,4_cts.odb)
	touch $@

# global route
# Detailed routing starts only from a global route with no overflow, after
# the route itself and after each incremental route of the repairs, which
# write their overflow into the congestion reports.
build/lsc_port/grt.done: build/lsc_port/cts.done
	rm -f $(ROUTE_RESULTS)/5_* $(ROUTE_ORFS_REPORTS)/congestion*.rpt
	$(route_orfs) do-5_1_grt > build/lsc_port/grt.log 2>&1 || { tail -30 build/lsc_port/grt.log; exit 1; }
	$(call stage_report,grt,5_1_grt.odb)
	@grep -h -B10 "^Total" $(ROUTE_LOGS)/5_1_grt.log | tail -11
	@overflow=$$(awk '/^Total/ {print $$NF}' $(ROUTE_LOGS)/5_1_grt.log | tail -1); \
	  if [ "$$overflow" != "0" ]; then echo "global route overflow $$overflow"; exit 1; fi
	@for report in $(ROUTE_ORFS_REPORTS)/congestion*.rpt; do \
	  if [ -s "$$report" ]; then echo "global route overflow in $$report"; exit 1; fi; \
	done
	touch $@

# detailed route and filler cells
# Every marker that the router leaves counts as a failure.
build/lsc_port/droute.done: build/lsc_port/grt.done
	$(route_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > build/lsc_port/droute.log 2>&1 || { tail -30 build/lsc_port/droute.log; exit 1; }
	@markers=$$(grep -o "Number of violations = [0-9]*" $(ROUTE_LOGS)/5_2_route.log | tail -1 | grep -o "[0-9]*$$"); \
	  echo "router DRC markers $$markers"; \
	  if [ "$$markers" != "0" ] || [ -s $(ROUTE_ORFS_REPORTS)/5_route_drc.rpt ]; then exit 1; fi
	$(call stage_report,route,5_route.odb)
	touch $@

# Final report, DEF and GDS, and the reports by mode and corner. The
# platform has no metal fill rules, so the density fill step copies the
# routed layout.
build/lsc_port/final.done: build/lsc_port/droute.done
	$(route_orfs) do-finish do-gds > build/lsc_port/final.log 2>&1 || { tail -30 build/lsc_port/final.log; exit 1; }
	cp $(ROUTE_RESULTS)/6_final.def build/lsc_port/final.def
	cp $(ROUTE_RESULTS)/6_final.gds build/lsc_port/final.gds
	$(call stage_report,final,6_final.odb)
	$(call stage_report,final,6_final.odb,final_func,REPORT_MODE=func)
	$(call stage_report,final,6_final.odb,final_shift,REPORT_MODE=shift)
	$(call stage_report,final,6_final.odb,final_fast,REPORT_MODE=func CORNER=BC)
	$(call stage_report,final,6_final.odb,final_fast_shift,REPORT_MODE=shift CORNER=BC)
	touch $@

# partition views for the top
# LEF, GDS and a Liberty view per corner of the routed partition. Each corner
# is written in a session of its own, with propagated clocks, from
# constraints without set_driving_cell, which would count the clock pin's
# driver into every arc.
build/lsc_port/abstract.done: build/lsc_port/final.done flow/lsc_port/route_views.tcl
	@mkdir -p $(PORT_ABSTRACT)
	grep -v set_driving_cell $(FLOW_SDC_lsc_port) > $(PORT_ABSTRACT)/view.sdc
	cp build/lsc_port/final.gds $(PORT_ABSTRACT)/lsc_port.gds
	$(route_orfs) run RUN_SCRIPT=$(abspath flow/lsc_port/route_views.tcl) CORNERS= \
	  VIEW_SDC=$(PORT_ABSTRACT)/view.sdc VIEW_DIR=$(PORT_ABSTRACT) VIEW_CORNER=slow \
	  > build/lsc_port/views_slow.log 2>&1 || { tail -30 build/lsc_port/views_slow.log; exit 1; }
	$(route_orfs) run RUN_SCRIPT=$(abspath flow/lsc_port/route_views.tcl) CORNERS= CORNER=TC \
	  VIEW_SDC=$(PORT_ABSTRACT)/view.sdc VIEW_DIR=$(PORT_ABSTRACT) VIEW_CORNER=typical \
	  > build/lsc_port/views_typical.log 2>&1 || { tail -30 build/lsc_port/views_typical.log; exit 1; }
	$(route_orfs) run RUN_SCRIPT=$(abspath flow/lsc_port/route_views.tcl) CORNERS= CORNER=BC \
	  VIEW_SDC=$(PORT_ABSTRACT)/view.sdc VIEW_DIR=$(PORT_ABSTRACT) VIEW_CORNER=fast \
	  > build/lsc_port/views_fast.log 2>&1 || { tail -30 build/lsc_port/views_fast.log; exit 1; }
	touch $@

# capture budget at both corners, on the final layout
capture-port: build/lsc_port/final.done
	python3 scripts/capture_report.py SS=$(ROUTE_REPORTS)/final/capture_arrivals.tsv \
	  FF=$(ROUTE_REPORTS)/final_fast/capture_arrivals.tsv

# The report must reject arrivals with known misses.
CAPTURE_CASE := tests/cases/capture_bad
check-capture-bad:
	@if python3 scripts/capture_report.py SS=$(CAPTURE_CASE)/arrivals.tsv; then \
	  echo "the faulty capture arrivals passed the report"; exit 1; \
	else \
	  echo "the faulty capture arrivals failed the report, as they must"; \
	fi

# picture of the routed partition
.PHONY: image-port
image-port: build/lsc_port/final.done
	$(route_orfs) run OPENROAD_EXE=$(VIEW_EXE) RUN_SCRIPT=$(abspath flow/common/layout_image.tcl) \
	  IMAGE_DEF=$(FLOW_BUILD)/lsc_port/final.def IMAGE_FILE=$(FLOW_BUILD)/lsc_port/final.png IMAGE_RESOLUTION=$(IMAGE_RESOLUTION_lsc_port) \
	  > build/lsc_port/final_image.log 2>&1 || { tail -30 build/lsc_port/final_image.log; exit 1; }
