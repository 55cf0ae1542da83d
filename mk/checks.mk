# The project's own checks on placed and routed layouts

SLACK_LEVELS := lsc_port lsc_top
SLACK_CASE := tests/cases/slack_bad
SLACK_BOUND_CASE := tests/cases/slack_bound_bad

.PHONY: check-slack check-slack-bad
.PHONY: check-slack-routed
check-slack: check-slack-bad
	python3 scripts/check_slack.py signoff/pending $(BUILD) $(SLACK_LEVELS)

check-slack-routed: check-slack-bad
	python3 scripts/check_slack.py signoff/pending $(BUILD) --routed $(SLACK_LEVELS)

# The check must reject reports with known misses, placed and routed, and
# a listed placed miss beyond its bound, on that line alone.
check-slack-bad:
	@if python3 scripts/check_slack.py $(SLACK_CASE)/pending $(SLACK_CASE) lsc_bad; then \
	  echo "the faulty placed reports passed the slack check"; exit 1; \
	else \
	  echo "the faulty placed reports failed the slack check, as they must"; \
	fi
	@if python3 scripts/check_slack.py $(SLACK_CASE)/pending $(SLACK_CASE) --routed lsc_bad; then \
	  echo "the faulty routed reports passed the slack check"; exit 1; \
	else \
	  echo "the faulty routed reports failed the slack check, as they must"; \
	fi
	@output=$$(python3 scripts/check_slack.py $(SLACK_BOUND_CASE)/pending $(SLACK_BOUND_CASE) lsc_top); status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 0 ]; then \
	  echo "the listed placed miss beyond its bound passed the slack check"; exit 1; \
	fi; \
	if [ "$$(echo "$$output" | grep -c '^FAIL')" != 1 ] \
	  || ! echo "$$output" | grep -q "^FAIL lsc_top placed func: .* setup is listed as lsc_top_placed_func_setup, but -300.0 ps is beyond the row's 8.6 ps by more than 37.0 ps"; then \
	  echo "the slack check did not fail the listed placed miss on its bound alone"; exit 1; \
	fi; \
	echo "the listed placed miss beyond its bound failed the slack check, as it must"

# The hierarchy's reports must reject sessions and layouts with known misses.
FLAT_TIMING_CASE := tests/cases/flat_timing_bad
CLOCK_CASE := tests/cases/clock_bad
CAPTURE_TOP_CASE := tests/cases/capture_top_bad
UTILIZATION_CASE := tests/cases/utilization_bad

.PHONY: check-hierarchy-bad check-flat-timing-bad check-clock-bad check-capture-top-bad check-utilization-bad
check-hierarchy-bad: check-flat-timing-bad check-clock-bad check-capture-top-bad check-utilization-bad

check-flat-timing-bad:
	@if python3 scripts/flat_timing_report.py SS/func=$(FLAT_TIMING_CASE)/SS_func SS/shift=$(FLAT_TIMING_CASE)/SS_shift \
	  FF/func=$(FLAT_TIMING_CASE)/FF_func FF/shift=$(FLAT_TIMING_CASE)/FF_shift; then \
	  echo "the faulty sessions passed the flat timing report"; exit 1; \
	else \
	  echo "the faulty sessions failed the flat timing report, as they must"; \
	fi

check-clock-bad:
	@mkdir -p build
	@if python3 scripts/clock_report.py SS=$(CLOCK_CASE)/SS FF=$(CLOCK_CASE)/FF > build/check_clock_bad.log; then \
	  echo "the faulty clock sinks passed the clock report"; exit 1; \
	else \
	  echo "the faulty clock sinks failed the clock report, as they must"; \
	fi
	@grep -q "^MISS SS clk_csr insertion 720.0 ps is outside" build/check_clock_bad.log || { echo "the faulty clk_csr insertion was not failed"; exit 1; }

check-capture-top-bad:
	@if python3 scripts/capture_report.py $(foreach port,0 1 2 3 4 5 6 7,SS/u_port$(port)=$(CAPTURE_TOP_CASE)/capture_u_port$(port).tsv); then \
	  echo "the faulty capture arrivals of the top passed the report"; exit 1; \
	else \
	  echo "the faulty capture arrivals of the top failed the report, as they must"; \
	fi

# With slacks and lane tracing, the report must also reject a port over the
# insertion budget and a lane without a hold check.
CAPTURE_TRACED_CASE := tests/cases/capture_traced_bad

.PHONY: check-capture-traced-bad
check-capture-traced-bad:
	@python3 scripts/capture_report.py --slack $(foreach port,0 1 2 3 4 5 6 7,SS/u_port$(port)=$(CAPTURE_TRACED_CASE)/capture_u_port$(port).tsv) \
	  > $(BUILD)/capture_traced_bad.txt; \
	  if ! grep -q "^capture: FAIL" $(BUILD)/capture_traced_bad.txt; then \
	    echo "the faulty traced arrivals of the top passed the report"; exit 1; \
	  elif [ "$$(grep -c '^MISS' $(BUILD)/capture_traced_bad.txt)" != 2 ] \
	    || ! grep -q "^MISS SS, u_port4 insertion" $(BUILD)/capture_traced_bad.txt \
	    || ! grep -q "^MISS SS, u_port6 lane 11 rise: no hold check" $(BUILD)/capture_traced_bad.txt; then \
	    grep "^MISS" $(BUILD)/capture_traced_bad.txt; echo "the report missed the port 4 insertion or the port 6 hold check"; exit 1; \
	  else \
	    echo "the faulty traced arrivals of the top failed the report, as they must"; \
	  fi

check-utilization-bad:
	@if python3 scripts/check_floorplan.py --utilization lsc_port/placed=$(UTILIZATION_CASE)/placed.def $(UTILIZATION_CASE)/cells.lef; then \
	  echo "the faulty layout passed the utilization check"; exit 1; \
	else \
	  echo "the faulty layout failed the utilization check, as it must"; \
	fi

# The trace pins of the top each meet one port buffer, wired only from the
# pin to its partition, in one matched row straight above the pins. Sign-off's
# own electrical check judges the buffers themselves. The faulty case must fail
# on exactly the FAIL lines written with it.
PORT_BUFFERS_CASE := tests/cases/port_buffers_bad

.PHONY: check-port-buffers check-port-buffers-bad
check-port-buffers: check-port-buffers-bad
	python3 scripts/check_port_buffers.py build/lsc_top/final.def build/lsc_port/views/lsc_port.lef \
	  build/lsc_port/final.def $(CELL_LEFS)

check-port-buffers-bad:
	@output=$$(python3 scripts/check_port_buffers.py $(PORT_BUFFERS_CASE)/top.def $(PORT_BUFFERS_CASE)/port.lef \
	  $(PORT_BUFFERS_CASE)/port.def $(PORT_BUFFERS_CASE)/cells.lef); status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 0 ]; then \
	  echo "the faulty layouts passed the port-buffer check"; exit 1; \
	fi; \
	missing=$$(echo "$$output" | grep '^FAIL ' | grep -vxF -f - $(PORT_BUFFERS_CASE)/expected_failures.txt | grep '^FAIL '); \
	extra=$$(echo "$$output" | grep '^FAIL ' | grep -vxF -f $(PORT_BUFFERS_CASE)/expected_failures.txt); \
	if [ -n "$$missing$$extra" ]; then \
	  echo "expected but not raised:"; echo "$$missing"; echo "raised but not expected:"; echo "$$extra"; exit 1; \
	fi; \
	echo "the faulty layouts failed the port-buffer check on each expected line, as they must"

# The view check must report each fault of a block's faulty views, and no
# other.
VIEWS_CASE := tests/cases/views_bad

.PHONY: check-views-bad
check-views-bad:
	@python3 $(VIEWS_CASE)/views.py $(BUILD)/views_bad
	@python3 scripts/check_views.py lsc_block --def $(VIEWS_CASE)/layout.def --lef $(VIEWS_CASE)/block.lef \
	  --netlist $(VIEWS_CASE)/block.v \
	  $(foreach corner,SS:slow TT:typical FF:fast,--lib $(firstword $(subst :, ,$(corner)))=$(BUILD)/views_bad/lsc_block_$(lastword $(subst :, ,$(corner))).lib \
	    --spef $(firstword $(subst :, ,$(corner)))=$(BUILD)/views_bad/lsc_block_$(lastword $(subst :, ,$(corner))).spef) \
	  > $(BUILD)/views_bad/report.txt; status=$$?; \
	  if [ $$status -eq 0 ]; then echo "the faulty views passed the view check"; exit 1; fi; \
	  if ! grep "^MISS" $(BUILD)/views_bad/report.txt | diff - $(VIEWS_CASE)/expected_misses; then \
	    echo "the view check did not report the faulty views' misses as listed"; exit 1; fi; \
	  echo "the faulty views failed the view check with each listed miss, as they must"

# Global-route demand against the tracks of the top's distribution strip at
# each column boundary and of the channels halfway up the partition row. The
# faulty case holds one strip cut over the limit beside cuts exactly at it,
# and must fail on that cut alone.
ROUTE_CAPACITY_CASE := tests/cases/route_capacity_bad
ROUTE_CAPACITY_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

.PHONY: route-capacity route-capacity-bad
route-capacity: route-capacity-bad
	python3 scripts/route_capacity.py $(BUILD)/lsc_top/orfs/results/asap7/lsc_top/base/route.guide \
	  $(BUILD)/lsc_top/floorplan.def $(ROUTE_CAPACITY_LEFS) $(BUILD)/lsc_port/views/lsc_port.lef $(SRAM_LEFS)

route-capacity-bad:
	@output=$$(python3 scripts/route_capacity.py $(ROUTE_CAPACITY_CASE)/route.guide $(ROUTE_CAPACITY_CASE)/floorplan.def \
	  $(ROUTE_CAPACITY_LEFS) $(ROUTE_CAPACITY_CASE)/port.lef $(SRAM_LEFS)); status=$$?; \
	echo "$$output"; \
	if [ $$status -eq 0 ]; then \
	  echo "the faulty guides passed the route capacity check"; exit 1; \
	fi; \
	if ! echo "$$output" | grep '^FAIL' | diff - $(ROUTE_CAPACITY_CASE)/expected_failures.txt; then \
	  echo "the route capacity check did not fail on exactly the listed cut"; exit 1; \
	fi; \
	echo "the faulty guides failed the route capacity check on the listed cut, as they must"
