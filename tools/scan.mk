# Scan shift simulation in poppy (four-state) of the routed partition, and of
# the top with its eight partitions, with the kit's cell models behind
# wrappers that scripts/scan_shift.py writes.

SCAN_DIR := build/scan
SCAN_NETLIST = $(call orfs_results,lsc_port)/6_final.v
SCAN_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_BENCH := tb/scan/lsc_port_scan_tb.sv
SCAN_THREADS ?= 4
SCAN_SEED ?= 1
SCAN_CASE := tests/cases/scan_bad
SCAN_CAPTURE_CASE := tests/cases/scan_capture_bad

# The top's netlist may be a layout database, whose Verilog is written first.
# A netlist given on the command line replaces the final one as the target's
# prerequisite, so that a placed stand-in runs without the top's route.
SCAN_TOP_DIR := build/scan_top
SCAN_TOP_NETLIST ?= $(call orfs_results,lsc_top)/6_final.v
SCAN_TOP_PORT_NETLIST ?= $(SCAN_NETLIST)
SCAN_TOP_BENCH := tb/scan/lsc_top_scan_tb.sv
SCAN_TOP_CASE := tests/cases/scan_top_bad
SCAN_TOP_DONE := $(if $(filter command line environment,$(origin SCAN_TOP_NETLIST)),$(SCAN_TOP_NETLIST),build/lsc_top/final.done)
SCAN_TOP_INPUTS := --block $(SCAN_TOP_PORT_NETLIST) $(foreach name,$(SRAM_NAMES),--stub $(name)) --origin $(SCAN_TOP_NETLIST)

# Trace and bench set-up, then the simulation. Its status is kept for the
# verdict, which also fails on a crash or a missing chain result.
define scan_shift
	python3 scripts/scan_shift.py prepare --netlist $(2) --models $(SCAN_MODELS) --bench $(3) --out $(1) $(5)
	@start=$$(date +%s); cd $(1) && { \
	  poppy sim -f sim.f --top $(4) -nospecify --seed $(SCAN_SEED) --threads $(SCAN_THREADS) \
	    --cache ../poppy-cache > sim.log 2>&1; echo $$? > sim.status; \
	  echo "simulation $$(( $$(date +%s) - start )) s, status $$(cat sim.status)"; }
endef

# A faulty case must fail the check on exactly the chains and lane ports
# that it edits.
define scan_expect_failure
	@status=0; python3 scripts/scan_shift.py judge --out $(1) || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "the faulty scan case did not fail the check (status $$status)"; exit 1; fi; \
	  if ! cmp -s $(1)/failed.txt $(1)/edited.txt; then \
	    echo "failed: $$(cat $(1)/failed.txt), edited: $$(cat $(1)/edited.txt)"; exit 1; fi; \
	  echo "the faulty scan case failed the check on $$(cat $(1)/failed.txt), as it must"
endef

define scan_top_input
	@mkdir -p $(1)
	@test -f $(SCAN_TOP_NETLIST) || { echo "no top netlist $(SCAN_TOP_NETLIST)"; exit 1; }
	@test -f $(SCAN_TOP_PORT_NETLIST) || { echo "no partition netlist $(SCAN_TOP_PORT_NETLIST)"; exit 1; }
	case $(SCAN_TOP_NETLIST) in \
	  *.odb) SCAN_NETLIST_DB=$(SCAN_TOP_NETLIST) SCAN_NETLIST_FILE=$(1)/input.v \
	    $(PNR_EXE) -exit -threads 1 scripts/scan_netlist.tcl > $(1)/input.log 2>&1 \
	    || { tail -20 $(1)/input.log; exit 1; } ;; \
	  *) cp $(SCAN_TOP_NETLIST) $(1)/input.v ;; \
	esac
endef

.PHONY: scan-port check-scan-bad check-scan-capture-bad scan-top check-scan-top-bad

scan-port: build/lsc_port/final.done
	@test -f $(SCAN_NETLIST) || { echo "no routed netlist $(SCAN_NETLIST)"; exit 1; }
	$(call scan_shift,$(SCAN_DIR)/port,$(SCAN_NETLIST),$(SCAN_BENCH),lsc_port_scan_tb)
	python3 scripts/scan_shift.py judge --out $(SCAN_DIR)/port

check-scan-bad: build/lsc_port/final.done
	@test -f $(SCAN_NETLIST) || { echo "no routed netlist $(SCAN_NETLIST)"; exit 1; }
	$(call scan_shift,$(SCAN_DIR)/bad,$(SCAN_NETLIST),$(SCAN_BENCH),lsc_port_scan_tb,--case $(SCAN_CASE))
	$(call scan_expect_failure,$(SCAN_DIR)/bad)

# A capture flop that takes its moving lane in shift, a lane on a shift
# enable and a lane held still.
check-scan-capture-bad: build/lsc_port/final.done
	@test -f $(SCAN_NETLIST) || { echo "no routed netlist $(SCAN_NETLIST)"; exit 1; }
	$(call scan_shift,$(SCAN_DIR)/capture_bad,$(SCAN_NETLIST),$(SCAN_BENCH),lsc_port_scan_tb,--case $(SCAN_CAPTURE_CASE))
	$(call scan_expect_failure,$(SCAN_DIR)/capture_bad)

scan-top: $(SCAN_TOP_DONE)
	$(call scan_top_input,$(SCAN_TOP_DIR)/top)
	$(call scan_shift,$(SCAN_TOP_DIR)/top,$(SCAN_TOP_DIR)/top/input.v,$(SCAN_TOP_BENCH),lsc_top_scan_tb,$(SCAN_TOP_INPUTS))
	python3 scripts/scan_shift.py judge --out $(SCAN_TOP_DIR)/top

check-scan-top-bad: $(SCAN_TOP_DONE)
	$(call scan_top_input,$(SCAN_TOP_DIR)/bad)
	$(call scan_shift,$(SCAN_TOP_DIR)/bad,$(SCAN_TOP_DIR)/bad/input.v,$(SCAN_TOP_BENCH),lsc_top_scan_tb,$(SCAN_TOP_INPUTS) --case $(SCAN_TOP_CASE))
	$(call scan_expect_failure,$(SCAN_TOP_DIR)/bad)
