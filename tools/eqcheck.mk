# Equivalence of each level's last netlist with its RTL, in eqcheck
# make eqcheck-top EQ_TOP_INPUT=FILE takes another netlist (.v) or placed or
# routed database (.odb) of the top.

EQ_DIR := build/eqcheck
EQ_THREADS ?= 4
EQ_WALL_S ?= 1200
EQ_RSS_GB ?= 14
EQ_CASE := tests/cases/equivalence_bad

# inputs, by default the last netlist of each level's flow
eq_results = build/$(1)/orfs/results/asap7/$(1)/base
EQ_PORT_NETLIST ?= $(call eq_results,lsc_port)/6_final.v
EQ_TOP_INPUT ?= $(firstword $(wildcard $(call eq_results,lsc_top)/6_final.v) $(call eq_results,lsc_top)/3_place.odb)

# eqcheck stops itself at its wall and memory budgets. The time-out and the
# address limit behind them catch a run that hangs or outgrows its budget.
EQ_TIMEOUT_S = $(shell echo $$(( $(EQ_WALL_S) + 300 )))
EQ_ADDRESS_LIMIT ?= 20000000000

EQ_LIBS_lsc_port = $(SLOW_LIBS)
EQ_LIBS_lsc_top = $(SLOW_LIBS) $(SRAM_LIBS)
EQ_BOXES_lsc_top := lsc_port

# The partitions' scan inputs are tied off in both designs at the top. The
# partition's own proof holds for any value on them while scan_en is 0, and
# the top's chains reach them through flops that the RTL does not have.
EQ_REF_TIES_lsc_top := --tie lsc_port:scan_in:5
EQ_NET_TIES_lsc_top := --tie lsc_port:scan_in:5

# The top is too large for eqcheck to pair its registers unaided: without
# hints it gave up after 16 minutes. We synthesize it once more as the flow
# does, with the inner stages written out, and give them to eqcheck as hints.
# Hints only guide the search, so a netlist of a slightly different run is
# still proved on its own.
EQ_STAGES_lsc_top := yes

define eq_stages
	SYNTH_TOP=$(1) SYNTH_OUT=$(2)/synth SYNTH_STAGES=$(2)/in/stages SYNTH_THREADS=$(EQ_THREADS) \
	SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_MACRO_LIBS='$(SYNTH_MACRO_LIBS_$(1))' \
	SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SYNTH_LEFS='$(CELL_LEFS) $(SYNTH_MACRO_LEFS_$(1))' \
	SYNTH_DONT_USE='$(FLOW_SYNTH_DONT_USE)' SYNTH_BLACKBOXES='$(SYNTH_BLACKBOXES_$(1))' \
	SYNTH_RTL='$(FLOW_RTL_$(1))' SYNTH_RTL_DIR=$(abspath rtl) SYNTH_SDC=$(FLOW_SDC_$(1)) \
	  $(SYNTH_EXE) tools/synth_stages.tcl > $(2)/synth/synth.log 2>&1 || { tail -20 $(2)/synth/synth.log; exit 1; }
	python3 tools/eqcheck_job.py boxes --boxes $(2)/in/ref.v.boxes --stages $(2)/in/stages
	@if cmp -s $(2)/synth/$(1).v build/$(1)/synth/$(1).v; then echo "stages from a netlist equal to the flow's"; \
	  else echo "stages from a netlist that differs from the flow's (build/$(1)/synth/$(1).v)"; fi
endef

# One run in $(2) of level $(1) on netlist $(3), with further netlist edits
# $(4). The exit status is kept for the verdict.
define eq_run
	@test -f $(3) || { echo "no netlist $(3)"; exit 1; }
	rm -rf $(2)
	@mkdir -p $(2)/in $(2)/synth
	gatesyn ref --top $(1) $(addprefix --lib ,$(EQ_LIBS_$(1))) $(addprefix --blackbox ,$(EQ_BOXES_$(1))) \
	  --remove-port scan_out --findings $(2)/findings.txt -o $(2)/in/ref.v $(FLOW_RTL_$(1)) \
	  > $(2)/ref.log 2>&1 || { tail -20 $(2)/ref.log; exit 1; }
	$(if $(EQ_REF_TIES_$(1)),python3 tools/eqcheck_job.py netlist --input $(2)/in/ref.v --output $(2)/in/ref.v $(EQ_REF_TIES_$(1)))
	python3 tools/eqcheck_job.py netlist --input $(3) --output $(2)/in/net.v --remove-port scan_out $(EQ_NET_TIES_$(1)) $(4)
	$(if $(EQ_STAGES_$(1)),$(call eq_stages,$(1),$(2)))
	python3 tools/eqcheck_job.py job --design designs/$(1).json --output $(2)/job.yaml --libs $(EQ_LIBS_$(1)) \
	  --zero scan_en scan_mode --threads $(EQ_THREADS) --wall $(EQ_WALL_S) --rss-gb $(EQ_RSS_GB) \
	  $(if $(EQ_STAGES_$(1)),--hints in/stages)
	@cd $(2) && rm -f eqcheck.status && start=$$(date +%s) && { \
	  prlimit --as=$(EQ_ADDRESS_LIMIT) timeout $(EQ_TIMEOUT_S) eqcheck --config job.yaml > eqcheck.out 2>&1; \
	  echo $$? > eqcheck.status; echo "eqcheck exit $$(cat eqcheck.status) after $$(( $$(date +%s) - start )) s"; }
endef

.PHONY: eqcheck eqcheck-port eqcheck-top check-eqcheck-bad
eqcheck: eqcheck-port eqcheck-top

# the same under names that CI and the records can use
.PHONY: equivalence equivalence-port equivalence-top check-equivalence-bad
equivalence: eqcheck
equivalence-port: eqcheck-port
equivalence-top: eqcheck-top
check-equivalence-bad: check-eqcheck-bad

eqcheck-port: $(EQ_PORT_NETLIST)
	$(call eq_run,lsc_port,$(EQ_DIR)/port,$(EQ_PORT_NETLIST))
	python3 tools/eqcheck_job.py judge --dir $(EQ_DIR)/port --level lsc_port

# The top's database is written out as Verilog by the layout tool first, with
# the script that the top's scan shift check uses.
eqcheck-top: $(EQ_TOP_INPUT)
	@mkdir -p $(EQ_DIR)/top_input
	case $(EQ_TOP_INPUT) in \
	  *.odb) cp $(EQ_TOP_INPUT) $(EQ_DIR)/top_input/top.odb && \
	    SCAN_NETLIST_DB=$(EQ_DIR)/top_input/top.odb SCAN_NETLIST_FILE=$(EQ_DIR)/top_input/top.v \
	      $(PNR_EXE) -exit -threads 1 scripts/scan_netlist.tcl > $(EQ_DIR)/top_input/write.log 2>&1 \
	      || { tail -20 $(EQ_DIR)/top_input/write.log; exit 1; } ;; \
	  *) cp $(EQ_TOP_INPUT) $(EQ_DIR)/top_input/top.v ;; \
	esac
	$(call eq_run,lsc_top,$(EQ_DIR)/top,$(EQ_DIR)/top_input/top.v)
	python3 tools/eqcheck_job.py judge --dir $(EQ_DIR)/top --level lsc_top

# The partition with one output buffer turned into an inverter must be found
# to differ at that output.
check-eqcheck-bad: $(EQ_PORT_NETLIST)
	$(call eq_run,lsc_port,$(EQ_DIR)/bad,$(EQ_PORT_NETLIST),--case $(EQ_CASE))
	python3 tools/eqcheck_job.py judge --dir $(EQ_DIR)/bad --level lsc_port --expect-difference "$$(cat $(EQ_DIR)/bad/in/edited.txt)"
