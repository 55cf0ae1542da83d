# The project's own checks on placed layouts

SLACK_LEVELS := lsc_port lsc_top
SLACK_CASE := tests/cases/slack_bad

.PHONY: check-slack check-slack-bad
check-slack: check-slack-bad
	python3 scripts/check_slack.py signoff/pending $(BUILD) $(SLACK_LEVELS)

# The check must reject reports with known misses.
check-slack-bad:
	@if python3 scripts/check_slack.py $(SLACK_CASE)/pending $(SLACK_CASE) lsc_bad; then \
	  echo "the faulty reports passed the slack check"; exit 1; \
	else \
	  echo "the faulty reports failed the slack check, as they must"; \
	fi
