# Bench runs in poppy (four-state) and in Verilator, as sign-off builds them.
# One run alone: make sim-top RUNS="test=errors" (plusargs joined with commas).

SIM_DIR := build/tb
SIM_THREADS ?= 4
SIM_PERIOD ?= 0.7407
SIM_SEED ?= 1

SIM_RTL_PORT := rtl/lsc_pkg.sv $(filter-out rtl/lsc_pkg.sv rtl/lsc_top.sv,$(sort $(wildcard rtl/*.sv)))
SIM_RTL_TOP := $(SIM_RTL_PORT) rtl/lsc_top.sv
SIM_MODELS := $(sort $(wildcard tb/models/*.sv))

SIM_TOP_FILES := $(SIM_RTL_TOP) $(SIM_MODELS) tb/lsc_tb_pkg.sv tb/lsc_top_tb.sv
SIM_PORT_FILES := $(SIM_RTL_PORT) $(SIM_MODELS) tb/lsc_tb_pkg.sv tb/lsc_port_tb.sv

SIM_TOP_RUNS ?= test=workload test=reset_core,then=queue_slots test=reset_csr,then=discards test=reset_host \
  test=reset_port,then=slow_core test=reset_min test=errors test=mismatch test=link_start,then=idle_core test=egress \
  test=registers test=reset_min,seed=2,then=log_lost test=retire_latency test=scan_mode
SIM_PORT_RUNS ?= test=workload test=capture test=lock test=compress test=egress test=occupancy test=backlog \
  test=saturation test=search test=reset test=full_window
SIM_LIMIT_RUNS ?= test=counter_limits

VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -O1 --output-split-cfuncs 2000 -j $(SIM_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

$(SIM_DIR)/top/bench: $(SIM_TOP_FILES)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module lsc_top_tb --Mdir $(@D)/obj -o ../bench $(SIM_TOP_FILES) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

$(SIM_DIR)/port/bench: $(SIM_PORT_FILES)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module lsc_port_tb --Mdir $(@D)/obj -o ../bench $(SIM_PORT_FILES) > $(@D)/build.log 2>&1 \
	  || { tail -30 $(@D)/build.log; exit 1; }

# Each run passes when its last line is BENCH PASS; the total time is printed last.
define sim_runs
	@status=0; start=$$(date +%s.%N); \
	for run in $(2); do \
	  log=$(SIM_DIR)/$(1)/$$run.$(3).log; \
	  args="+$$(echo $$run | sed 's/,/ +/g') +period_ns=$(SIM_PERIOD)"; \
	  begin=$$(date +%s.%N); \
	  $(4) > $$log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$begin" | bc); \
	  verdict=$$(grep -v '^- \|^\s*$$\|^FIGURE \|^poppy: ' $$log | grep -v 'Verilog \$$finish' | tail -1); \
	  figure=$$(grep '^FIGURE' $$log | tr '\n' ' '); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    printf '%-28s PASS %6.1f s %s\n' $$run $$seconds "$$figure"; \
	  else \
	    printf '%-28s FAIL %6.1f s  %s\n' $$run $$seconds "$$(grep -m1 ERROR $$log)"; status=1; \
	  fi; \
	done; \
	printf 'all runs %.1f s\n' $$(echo "$$(date +%s.%N) - $$start" | bc); exit $$status
endef

.PHONY: sim sim-top sim-top-poppy sim-port sim-port-poppy sim-limits sim-limits-poppy

sim: sim-top sim-port sim-top-poppy sim-port-poppy

sim-top: $(SIM_DIR)/top/bench
	$(call sim_runs,top,$(if $(RUNS),$(RUNS),$(SIM_TOP_RUNS)),verilator,$(SIM_DIR)/top/bench $$args)

sim-port: $(SIM_DIR)/port/bench
	$(call sim_runs,port,$(if $(RUNS),$(RUNS),$(SIM_PORT_RUNS)),verilator,$(SIM_DIR)/port/bench $$args)

sim-top-poppy: $(SIM_TOP_FILES)
	@mkdir -p $(SIM_DIR)/top
	$(call sim_runs,top,$(if $(RUNS),$(RUNS),$(SIM_TOP_RUNS)),poppy,poppy sim --threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy-cache --top lsc_top_tb --seed $(SIM_SEED) $(SIM_TOP_FILES) $$args)

# REF_DISCARDS to its saturation, about 30 s in Verilator, outside make sim
sim-limits: $(SIM_DIR)/top/bench
	$(call sim_runs,top,$(SIM_LIMIT_RUNS),verilator,$(SIM_DIR)/top/bench $$args)

sim-limits-poppy: $(SIM_TOP_FILES)
	@mkdir -p $(SIM_DIR)/top
	$(call sim_runs,top,$(SIM_LIMIT_RUNS),poppy,poppy sim --threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy-cache --top lsc_top_tb --seed $(SIM_SEED) $(SIM_TOP_FILES) $$args)

# the partition bench in four states, as CI runs it
.PHONY: sim-port-four-state
sim-port-four-state: sim-port-poppy

sim-port-poppy: $(SIM_PORT_FILES)
	@mkdir -p $(SIM_DIR)/port
	$(call sim_runs,port,$(if $(RUNS),$(RUNS),$(SIM_PORT_RUNS)),poppy,poppy sim --threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy-cache --top lsc_port_tb --seed $(SIM_SEED) $(SIM_PORT_FILES) $$args)

# Both benches and the reference model at the smallest and largest CORES.
# The benches build on a copy of lsc_pkg with CORES changed, so the RTL
# stands as it is; make bench-sizes ends on the first size that fails.
SIZES ?= 2 10
SIZE_TOP_RUNS ?= test=workload test=errors test=mismatch test=egress test=registers test=queue_slots
SIZE_PORT_RUNS ?= test=capture test=lock test=compress test=egress test=occupancy test=backlog test=search test=reset

size_files = $(SIM_DIR)/cores_$(1)/lsc_pkg.sv $(filter-out rtl/lsc_pkg.sv,$(2))

.PRECIOUS: $(SIM_DIR)/cores_%/lsc_pkg.sv $(SIM_DIR)/cores_%/top/bench $(SIM_DIR)/cores_%/port/bench

$(SIM_DIR)/cores_%/lsc_pkg.sv: rtl/lsc_pkg.sv
	@mkdir -p $(@D)
	sed 's/localparam int CORES = [0-9]*;/localparam int CORES = $*;/' $< > $@
	@grep -q 'localparam int CORES = $*;' $@ || { echo "no CORES parameter found in $<"; rm -f $@; exit 1; }

$(SIM_DIR)/cores_%/top/bench: $(SIM_DIR)/cores_%/lsc_pkg.sv $(SIM_TOP_FILES)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module lsc_top_tb --Mdir $(@D)/obj -o ../bench $(call size_files,$*,$(SIM_TOP_FILES)) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

$(SIM_DIR)/cores_%/port/bench: $(SIM_DIR)/cores_%/lsc_pkg.sv $(SIM_PORT_FILES)
	@mkdir -p $(@D)
	verilator $(VERILATOR_FLAGS) --top-module lsc_port_tb --Mdir $(@D)/obj -o ../bench $(call size_files,$*,$(SIM_PORT_FILES)) \
	  > $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

bench-size-%: $(SIM_DIR)/cores_%/top/bench $(SIM_DIR)/cores_%/port/bench
	@echo "== CORES = $*, Verilator"
	$(call sim_runs,cores_$*/top,$(SIZE_TOP_RUNS),verilator,$(SIM_DIR)/cores_$*/top/bench $$args)
	$(call sim_runs,cores_$*/port,$(SIZE_PORT_RUNS),verilator,$(SIM_DIR)/cores_$*/port/bench $$args)
	@echo "== CORES = $*, four-state"
	$(call sim_runs,cores_$*/top,$(SIZE_TOP_RUNS),poppy,poppy sim --threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy-cache --top lsc_top_tb --seed $(SIM_SEED) $(call size_files,$*,$(SIM_TOP_FILES)) $$args)
	$(call sim_runs,cores_$*/port,$(SIZE_PORT_RUNS),poppy,poppy sim --threads $(SIM_THREADS) --cache $(SIM_DIR)/poppy-cache --top lsc_port_tb --seed $(SIM_SEED) $(call size_files,$*,$(SIM_PORT_FILES)) $$args)

.PHONY: bench-sizes
bench-sizes: model-sizes $(foreach size,$(SIZES),bench-size-$(size))
