# Top level

include $(dir $(lastword $(MAKEFILE_LIST)))../settings.mk

export DESIGN_NAME = lsc_top
export DESIGN_NICKNAME = lsc_top
export VERILOG_FILES = $(FLOW_RTL_lsc_top)
export SDC_FILE = $(FLOW_SDC_lsc_top)
LEVEL_DIR = $(FLOW_ROOT)/flow/lsc_top

# partitions and SRAMs
PARTITION_VIEWS = $(FLOW_ROOT)/build/lsc_port/views
export ADDITIONAL_LEFS = $(PARTITION_VIEWS)/lsc_port.lef \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PARTITION_VIEWS)/lsc_port_slow.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# outline, from the partition and the netlist at 62%
export TOP_UTILIZATION = 0.62
-include $(FLOW_ROOT)/build/lsc_top/outline.mk

# floorplan
export PIN_ORDER = $(LEVEL_DIR)/pin_order.cfg
export FOOTPRINT_TCL = $(LEVEL_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/common/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/flow/common/tapcell.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/post_global_place.tcl
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/layer_rc.tcl
export SKIP_REPORT_METRICS = 1
