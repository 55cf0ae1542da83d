# Port partition

include $(dir $(lastword $(MAKEFILE_LIST)))../settings.mk

export DESIGN_NAME = lsc_port
export DESIGN_NICKNAME = lsc_port
export VERILOG_FILES = $(FLOW_RTL_lsc_port)
export SDC_FILE = $(FLOW_SDC_lsc_port)
LEVEL_DIR = $(FLOW_ROOT)/flow/lsc_port

# outline
# The die is 65.2 um wide, one column of the top less its channel, so that
# the top comes out near 2.2:1. Its height follows from the netlist at 68%
# utilization with the scan flops in. The width is a multiple of 0.432 um,
# which keeps every partition's origin on the top's sites and M5 tracks.
export PARTITION_WIDTH = 65.232
export PARTITION_UTILIZATION = 0.68
-include $(FLOW_ROOT)/build/lsc_port/outline.mk

# floorplan
export PIN_ORDER = $(LEVEL_DIR)/pin_order.cfg
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/post_floorplan.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/flow/common/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.74
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/scan_chains.tcl
export SKIP_REPORT_METRICS = 1
