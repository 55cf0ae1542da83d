# Four-state reset runs in poppy, on the RTL of both levels and on the
# partition's routed netlist with the kit's cell models

RESET_DIR := build/reset4
RESET_THREADS ?= 4
RESET_SEED ?= 1
RESET_CASE := tests/cases/reset_bad
RESET_PORT_NETLIST ?= build/lsc_port/orfs/results/asap7/lsc_port/base/6_final.v
RESET_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

RESET_RTL_PORT := rtl/lsc_pkg.sv $(filter-out rtl/lsc_pkg.sv rtl/lsc_top.sv,$(sort $(wildcard rtl/*.sv)))
RESET_RTL_TOP := $(RESET_RTL_PORT) rtl/lsc_top.sv
RESET_TOP_FILES := $(RESET_RTL_TOP) $(sort $(wildcard tb/models/*.sv)) tb/reset/lsc_top_reset_tb.sv
RESET_PORT_FILES := $(RESET_RTL_PORT) tb/models/asap7_cells.sv tb/reset/lsc_port_reset_tb.sv

# One run in $(RESET_DIR)/$(1) of bench $(2) with sources and options $(3).
# It passes on exit 0 with RESET PASS as its verdict, so a crash or a
# missing verdict fails it.
define reset_run
	@mkdir -p $(RESET_DIR)/$(1)
	@start=$$(date +%s.%N); \
	poppy sim --threads $(RESET_THREADS) --cache $(abspath $(RESET_DIR))/poppy-cache --top $(2) --seed $(RESET_SEED) $(3) \
	  > $(RESET_DIR)/$(1)/sim.log 2>&1; echo $$? > $(RESET_DIR)/$(1)/sim.status; \
	printf '%-14s exit %s, %.1f s\n' $(1) $$(cat $(RESET_DIR)/$(1)/sim.status) $$(echo "$$(date +%s.%N) - $$start" | bc)
	@grep -E '^(UNKNOWN|SKIPPED|FIGURE)' $(RESET_DIR)/$(1)/sim.log || true
endef

reset_passed = test "$$(cat $(RESET_DIR)/$(1)/sim.status)" = 0 && grep -q '^RESET PASS' $(RESET_DIR)/$(1)/sim.log \
  && ! grep -q 'RESET FAIL' $(RESET_DIR)/$(1)/sim.log

.PHONY: reset-four-state reset-four-state-rtl reset-four-state-netlist check-reset-four-state-bad
reset-four-state: reset-four-state-rtl reset-four-state-netlist

reset-four-state-rtl: $(RESET_TOP_FILES) $(RESET_PORT_FILES)
	$(call reset_run,top,lsc_top_reset_tb,$(RESET_TOP_FILES))
	$(call reset_run,port,lsc_port_reset_tb,$(RESET_PORT_FILES))
	@$(call reset_passed,top) || { echo "lsc_top: an output is unknown after reset, or the run failed"; exit 1; }
	@$(call reset_passed,port) || { echo "lsc_port: an output is unknown after reset, or the run failed"; exit 1; }
	@echo "both levels' RTL: every control output known from its closing latency on"

# The netlist's cells are wrapped around the kit's models as the scan shift
# check does it. Its scan outputs are left out (see the bench).
reset-four-state-netlist: $(RESET_PORT_NETLIST) tb/reset/lsc_port_reset_tb.sv
	@mkdir -p $(RESET_DIR)/port_netlist
	cp $(RESET_PORT_NETLIST) $(RESET_DIR)/port_netlist/input.v
	python3 scripts/scan_shift.py prepare --netlist $(RESET_DIR)/port_netlist/input.v --models $(RESET_MODELS) \
	  --bench tb/reset/lsc_port_reset_tb.sv --out $(RESET_DIR)/port_netlist > $(RESET_DIR)/port_netlist/prepare.log 2>&1 \
	  || { tail -5 $(RESET_DIR)/port_netlist/prepare.log; exit 1; }
	$(call reset_run,port_netlist,lsc_port_reset_tb,-f $(RESET_DIR)/port_netlist/sim.f -nospecify +scan_out_free)
	@$(call reset_passed,port_netlist) || { echo "lsc_port netlist: an output is unknown after reset, or the run failed"; exit 1; }
	@echo "lsc_port routed netlist: every control output but scan_out known from its closing latency on"

# A copy of the partition's RTL with one reset taken out by the case's sed
# script must fail on the output that the case names.
check-reset-four-state-bad: $(RESET_PORT_FILES)
	@rm -rf $(RESET_DIR)/bad && mkdir -p $(RESET_DIR)/bad/rtl
	cp $(RESET_RTL_PORT) $(RESET_DIR)/bad/rtl/
	@for script in $(RESET_CASE)/*.sed; do \
	  file=$(RESET_DIR)/bad/rtl/$$(basename $$script .sed); \
	  sed -f $$script rtl/$$(basename $$script .sed) > $$file; \
	  if cmp -s $$file rtl/$$(basename $$script .sed); then echo "$$script no longer changes the RTL"; exit 1; fi; \
	done
	$(call reset_run,bad,lsc_port_reset_tb,$(addprefix $(RESET_DIR)/bad/,$(RESET_RTL_PORT)) tb/models/asap7_cells.sv tb/reset/lsc_port_reset_tb.sv)
	@expected=$$(cat $(RESET_CASE)/expected.txt); \
	if $(call reset_passed,bad); then echo "the faulty reset case passed the check"; exit 1; fi; \
	if ! grep -q "^UNKNOWN $$expected " $(RESET_DIR)/bad/sim.log; then echo "the faulty reset case failed, but not on $$expected"; exit 1; fi; \
	echo "the faulty reset case failed the check on $$expected, as it must"
