# Sign-off runs for CI: the sources and bench at each level, and the
# constraints on a given netlist or DEF

SIGNOFF ?= signoff
SIGNOFF_LEVELS := lsc_port lsc_top

# the netlist or DEF for the early runs, by level
EARLY_lsc_port ?= build/lsc_port/synth/lsc_port.v
EARLY_lsc_top ?= build/lsc_top/synth/lsc_top.v

# Further options by level, such as -D port_views=FOLDER for the top while
# the partition's three timing views are not all written.
SIGNOFF_OPTIONS_lsc_port ?=
SIGNOFF_OPTIONS_lsc_top ?=

.PHONY: signoff-ci signoff-early $(addprefix signoff-ci-,$(SIGNOFF_LEVELS)) $(addprefix signoff-early-,$(SIGNOFF_LEVELS))

# The partition runs first, since the top's runs read its views.
signoff-ci: $(addprefix signoff-ci-,$(SIGNOFF_LEVELS))
signoff-early: $(addprefix signoff-early-,$(SIGNOFF_LEVELS))

signoff-ci-lsc_top: signoff-ci-lsc_port
signoff-early-lsc_top: signoff-early-lsc_port

$(addprefix signoff-ci-,$(SIGNOFF_LEVELS)): signoff-ci-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench $(SIGNOFF_OPTIONS_$*)

$(addprefix signoff-early-,$(SIGNOFF_LEVELS)): signoff-early-%:
	$(SIGNOFF) run signoff/$*.toml --early $(EARLY_$*) $(SIGNOFF_OPTIONS_$*)
