# After global placement: trace port buffers, then the scan chains
source $::env(FLOW_ROOT)/flow/lsc_top/port_buffers.tcl
source $::env(FLOW_ROOT)/flow/lsc_top/scan_chains.tcl
