# Scan shift simulation of the routed partition in poppy (four-state), with
# the kit's cell models behind wrappers that scripts/scan_shift.py writes.

SCAN_DIR := build/scan
SCAN_NETLIST = $(call orfs_results,lsc_port)/6_final.v
SCAN_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_BENCH := tb/scan/lsc_port_scan_tb.sv
SCAN_THREADS ?= 4
SCAN_SEED ?= 1
SCAN_CASE := tests/cases/scan_bad

# Trace and bench set-up, then the simulation. Its status is kept for the
# verdict, which also fails on a crash or a missing chain result.
define scan_shift
	@test -f $(SCAN_NETLIST) || { echo "no routed netlist $(SCAN_NETLIST)"; exit 1; }
	python3 scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --models $(SCAN_MODELS) \
	  --bench $(SCAN_BENCH) --out $(SCAN_DIR)/$(1) $(2)
	@start=$$(date +%s); cd $(SCAN_DIR)/$(1) && { \
	  poppy sim -f sim.f --top lsc_port_scan_tb -nospecify --seed $(SCAN_SEED) --threads $(SCAN_THREADS) \
	    --cache ../poppy-cache > sim.log 2>&1; echo $$? > sim.status; \
	  echo "simulation $$(( $$(date +%s) - start )) s, status $$(cat sim.status)"; }
endef

.PHONY: scan-port check-scan-bad

scan-port: build/lsc_port/final.done
	$(call scan_shift,port)
	python3 scripts/scan_shift.py judge --out $(SCAN_DIR)/port

# The case must fail the check on exactly the chains that it edits.
check-scan-bad: build/lsc_port/final.done
	$(call scan_shift,bad,--case $(SCAN_CASE))
	@status=0; python3 scripts/scan_shift.py judge --out $(SCAN_DIR)/bad || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "the faulty scan case did not fail the check (status $$status)"; exit 1; fi; \
	  if ! cmp -s $(SCAN_DIR)/bad/failed.txt $(SCAN_DIR)/bad/edited.txt; then \
	    echo "chains failed: $$(cat $(SCAN_DIR)/bad/failed.txt), chains edited: $$(cat $(SCAN_DIR)/bad/edited.txt)"; exit 1; fi; \
	  echo "the faulty scan case failed the check on chains $$(cat $(SCAN_DIR)/bad/failed.txt), as it must"
