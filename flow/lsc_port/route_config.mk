# Port partition, clock tree and routing stages

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# wire values
export LAYER_PARASITICS_FILE = $(LEVEL_DIR)/route_rc.tcl

# Repair sees SS and FF at once, so hold is met at both. The stage reports
# take one corner a session.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# clock trees
# The capture tree is built by hand before the builder runs, and repair waits
# until the constraints have been read against the built tree.
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ROUTE_SDC_FILE = $(SDC_FILE)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW = 45
export CTS_MAX_SLEW = 60
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# routing
export SKIP_INCREMENTAL_REPAIR = 0
