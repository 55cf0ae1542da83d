# Hand-off views of each level, gathered from the last routed layouts

HANDOFF := build/handoff
PORT_RESULTS := build/lsc_port/orfs/results/asap7/lsc_port/base
TOP_RESULTS := build/lsc_top/orfs/results/asap7/lsc_top/base

.PHONY: handoff
handoff: build/lsc_port/abstract.done build/lsc_top/final.done
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/lsc_port $(HANDOFF)/lsc_top
	cp build/lsc_port/final.gds $(HANDOFF)/lsc_port/lsc_port.gds
	cp build/lsc_port/views/lsc_port.lef build/lsc_port/views/lsc_port_slow.lib \
	  build/lsc_port/views/lsc_port_typical.lib build/lsc_port/views/lsc_port_fast.lib $(HANDOFF)/lsc_port/
	cp $(PORT_RESULTS)/6_final.v $(HANDOFF)/lsc_port/lsc_port.v
	cp $(PORT_RESULTS)/6_final.spef $(HANDOFF)/lsc_port/lsc_port.spef
	cp constraints/lsc_port.sdc flow/lsc_port/pin_order.cfg $(HANDOFF)/lsc_port/
	cp build/lsc_top/final.gds $(HANDOFF)/lsc_top/lsc_top.gds
	cp $(TOP_RESULTS)/6_final.v $(HANDOFF)/lsc_top/lsc_top.v
	cp $(TOP_RESULTS)/6_final.spef $(HANDOFF)/lsc_top/lsc_top.spef
	cp constraints/lsc_top.sdc flow/lsc_top/pin_order.cfg $(HANDOFF)/lsc_top/
	@if [ -f build/hier/capture_top.rst ]; then cp build/hier/capture_top.rst $(HANDOFF)/capture_report.rst; \
	  else echo "no capture report yet: run make capture-top"; exit 1; fi
	@ls -R $(HANDOFF)
