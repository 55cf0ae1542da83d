# Top clock tree and routing stages

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# The routed partition's views carry its clk_core tree, so the top's tree
# is balanced against the partition's own insertion.
SRAM_LIB_FILES = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# wire values
export LAYER_PARASITICS_FILE = $(FLOW_ROOT)/flow/lsc_port/route_rc.tcl

# Repair sees SS and FF at once. The stage reports take one corner a session.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/lsc_port_slow.lib $(SRAM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PARTITION_VIEWS)/lsc_port_fast.lib $(SRAM_LIB_FILES)

# clock trees
export PRE_CTS_TCL = $(LEVEL_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export ROUTE_SDC_FILE = $(SDC_FILE)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW = 40
export CTS_MAX_SLEW = 60
export CTS_BUF_DISTANCE = 60
export CLOCK_INSERTION_PS = 650
export SRAM_CLOCK_LEAD_PS = 30
export CSR_CLOCK_INSERTION_PS = 765
export HOLD_SLACK_MARGIN = 0
export SETUP_SLACK_MARGIN = 0

# routing
export SKIP_INCREMENTAL_REPAIR = 0

# final layout
# The SRAM models have no layout of their own and stay empty cells.
export ADDITIONAL_GDS = $(PARTITION_VIEWS)/lsc_port.gds
