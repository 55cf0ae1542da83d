# After the floorplan: scan flops, then the capture fence sized for them
source $::env(FLOW_ROOT)/flow/common/scan_swap.tcl
source $::env(FLOW_ROOT)/flow/lsc_port/capture_fence.tcl
