# The project's own checks on placed and routed layouts

SLACK_LEVELS := lsc_port lsc_top
SLACK_CASE := tests/cases/slack_bad

.PHONY: check-slack check-slack-bad
.PHONY: check-slack-routed
check-slack: check-slack-bad
	python3 scripts/check_slack.py signoff/pending $(BUILD) $(SLACK_LEVELS)

check-slack-routed: check-slack-bad
	python3 scripts/check_slack.py signoff/pending $(BUILD) --routed $(SLACK_LEVELS)

# The check must reject reports with known misses, placed and routed.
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
	@if python3 scripts/clock_report.py SS=$(CLOCK_CASE)/SS FF=$(CLOCK_CASE)/FF; then \
	  echo "the faulty clock sinks passed the clock report"; exit 1; \
	else \
	  echo "the faulty clock sinks failed the clock report, as they must"; \
	fi

check-capture-top-bad:
	@if python3 scripts/capture_report.py $(foreach port,0 1 2 3 4 5 6 7,SS/u_port$(port)=$(CAPTURE_TOP_CASE)/capture_u_port$(port).tsv); then \
	  echo "the faulty capture arrivals of the top passed the report"; exit 1; \
	else \
	  echo "the faulty capture arrivals of the top failed the report, as they must"; \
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
