# Before the top's global route
# laypnr buffers every net that enters or crosses a hardened block against
# crosstalk, which no limit of ours asks for. At the top that put some
# 19,000 buffers into the distribution strip and overflowed it.
set_signoff_parts -noise_cures 0

source $::env(FLOW_ROOT)/flow/lsc_top/route_grt_layers.tcl
