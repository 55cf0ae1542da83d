# Sign-off runs for CI: the sources, bench and coverage at each level, and
# the constraints on a given netlist or DEF

SIGNOFF ?= signoff
SIGNOFF_LEVELS := lsc_port lsc_top

# The early runs take the placed DEF, whose scan chains are stitched, so
# that the scan ports and their exceptions are judged too.
EARLY_lsc_port ?= build/lsc_port/placed.def
EARLY_lsc_top ?= build/lsc_top/placed.def

# further options by level
SIGNOFF_OPTIONS_lsc_port ?=
SIGNOFF_OPTIONS_lsc_top ?=

.PHONY: signoff-ci signoff-early $(addprefix signoff-ci-,$(SIGNOFF_LEVELS)) $(addprefix signoff-early-,$(SIGNOFF_LEVELS))

# The partition runs first. The top's runs read the partition's LEF, GDS and
# its slow, typical and fast Liberty views, which the flow writes from the
# routed partition into build/lsc_port/views.
signoff-ci: $(addprefix signoff-ci-,$(SIGNOFF_LEVELS))
signoff-early: $(addprefix signoff-early-,$(SIGNOFF_LEVELS))

signoff-ci-lsc_top: signoff-ci-lsc_port
signoff-early-lsc_top: signoff-early-lsc_port

$(addprefix signoff-ci-,$(SIGNOFF_LEVELS)): signoff-ci-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage $(SIGNOFF_OPTIONS_$*)

$(addprefix signoff-early-,$(SIGNOFF_LEVELS)): signoff-early-%:
	$(SIGNOFF) run signoff/$*.toml --early $(EARLY_$*) $(SIGNOFF_OPTIONS_$*)

# The whole sign-off: every level from its sources to GDS, sign-off at each
# level, then the project's own checks. It runs outside CI.
.PHONY: signoff
signoff:
	scripts/signoff.sh
