# After global placement: lane port buffers out, then the scan chains
source $::env(FLOW_ROOT)/flow/lsc_top/lane_buffers.tcl
source $::env(FLOW_ROOT)/flow/lsc_top/scan_chains.tcl
