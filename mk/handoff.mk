# Hand-off views of each level, gathered from the last routed layouts
#
# The layouts are taken as they stand: make handoff builds none of them.
# HANDOFF_RUN_lsc_port and HANDOFF_RUN_lsc_top name the run and commit that
# made each level's layout (P11@ab2fc79, say) for the manifest.

HANDOFF := build/handoff
PORT_RESULTS := build/lsc_port/orfs/results/asap7/lsc_port/base
TOP_RESULTS := build/lsc_top/orfs/results/asap7/lsc_top/base
PORT_VIEWS := build/lsc_port/views
HANDOFF_RUN_lsc_port ?=
HANDOFF_RUN_lsc_top ?=

# view, corner or mode, source, maker and a new name where it needs one
HANDOFF_FILES_lsc_port := \
  gds:-:build/lsc_port/final.gds:layout:lsc_port.gds lef:-:$(PORT_VIEWS)/lsc_port.lef:layout \
  netlist:-:$(PORT_RESULTS)/6_final.v:layout:lsc_port.v \
  liberty:SS:$(PORT_VIEWS)/lsc_port_slow.lib:layout liberty:TT:$(PORT_VIEWS)/lsc_port_typical.lib:layout \
  liberty:FF:$(PORT_VIEWS)/lsc_port_fast.lib:layout \
  spef:SS:$(PORT_VIEWS)/lsc_port_slow.spef:layout spef:TT:$(PORT_VIEWS)/lsc_port_typical.spef:layout \
  spef:FF:$(PORT_VIEWS)/lsc_port_fast.spef:layout \
  sdc:func:$(PORT_MODE_VIEWS)/lsc_port_func.sdc:handoff sdc:shift:$(PORT_MODE_VIEWS)/lsc_port_shift.sdc:handoff \
  pin_order:-:flow/lsc_port/pin_order.cfg:source
HANDOFF_FILES_lsc_top := \
  gds:-:build/lsc_top/final.gds:layout:lsc_top.gds lef:-:$(TOP_VIEWS)/lsc_top.lef:handoff \
  netlist:-:$(TOP_RESULTS)/6_final.v:layout:lsc_top.v \
  liberty:SS:$(TOP_VIEWS)/lsc_top_slow.lib:handoff liberty:TT:$(TOP_VIEWS)/lsc_top_typical.lib:handoff \
  liberty:FF:$(TOP_VIEWS)/lsc_top_fast.lib:handoff \
  spef:SS:$(TOP_VIEWS)/lsc_top_slow.spef:handoff spef:TT:$(TOP_VIEWS)/lsc_top_typical.spef:handoff \
  spef:FF:$(TOP_VIEWS)/lsc_top_fast.spef:handoff \
  sdc:func:$(TOP_VIEWS)/lsc_top_func.sdc:handoff sdc:shift:$(TOP_VIEWS)/lsc_top_shift.sdc:handoff \
  pin_order:-:flow/lsc_top/pin_order.cfg:source
HANDOFF_FILES_capture := report:SS,FF:$(CAPTURE_TOP_REPORT):flat report:SS,FF:$(CAPTURE_TOP_WORST):flat

handoff_source = $(word 3,$(subst :, ,$(1)))
handoff_copy = $(HANDOFF)/$(2)/$(or $(word 5,$(subst :, ,$(1))),$(notdir $(call handoff_source,$(1))))

# views checked against the layout each came from
handoff_check = python3 scripts/check_views.py $(1) --def build/$(1)/final.def \
  --lef $(HANDOFF)/$(1)/$(1).lef --netlist $(HANDOFF)/$(1)/$(1).v \
  $(foreach corner,SS:slow TT:typical FF:fast,--lib $(firstword $(subst :, ,$(corner)))=$(HANDOFF)/$(1)/$(1)_$(lastword $(subst :, ,$(corner))).lib \
    --spef $(firstword $(subst :, ,$(corner)))=$(HANDOFF)/$(1)/$(1)_$(lastword $(subst :, ,$(corner))).spef) \
  > $(HANDOFF)/$(1)/views_check.txt; status=$$?; cat $(HANDOFF)/$(1)/views_check.txt; exit $$status

.PHONY: handoff
handoff: handoff-views capture-top
	@if [ -z "$(HANDOFF_RUN_lsc_port)" ] || [ -z "$(HANDOFF_RUN_lsc_top)" ]; then \
	  echo "hand-off: name the layouts' runs, HANDOFF_RUN_lsc_port=RUN@COMMIT HANDOFF_RUN_lsc_top=RUN@COMMIT"; exit 1; fi
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/lsc_port $(HANDOFF)/lsc_top $(HANDOFF)/capture
	$(foreach level,lsc_port lsc_top capture,$(foreach file,$(HANDOFF_FILES_$(level)),\
	  cp $(call handoff_source,$(file)) $(call handoff_copy,$(file),$(level)) &&)) true
	$(call handoff_check,lsc_port)
	$(call handoff_check,lsc_top)
	python3 scripts/handoff_manifest.py --out $(HANDOFF)/manifest.tsv \
	  --run lsc_port=$(HANDOFF_RUN_lsc_port) --run lsc_top=$(HANDOFF_RUN_lsc_top) \
	  --flat $(HIER_BUILD)/flat/SS_func/summary.txt --flat $(HIER_BUILD)/flat/FF_func/summary.txt \
	  $(foreach level,lsc_port lsc_top capture,$(foreach file,$(HANDOFF_FILES_$(level)),\
	    $(level):$(file):$(call handoff_copy,$(file),$(level))))
	@ls -l $(HANDOFF)/*
