# Top chains: the top's clk_core flops ahead of port 0 on chains 0 to 3,
# clk_csr on chain 12 and clk_host on chain 13

source $::env(FLOW_ROOT)/flow/common/scan_stitch.tcl
set block [ord::get_db_block]

# The clk_csr flops also see clk_core through the test bypass of the clock
# mux, so they are taken out of the clk_core set before it is cut.
set csr_flops [scan_flops clk_csr rise]
set host_flops [scan_flops clk_host rise]
set others [dict create]
foreach inst [concat $csr_flops $host_flops] {
  dict set others [$inst getName] 1
}
set core_flops {}
foreach inst [scan_flops clk_core rise] {
  if {![dict exists $others [$inst getName]]} {
    lappend core_flops $inst
  }
}

set core_chains [split_chains [snake_order $core_flops] 4]
for {set chain 0} {$chain < 4} {incr chain} {
  stitch_ahead_of [lindex $core_chains $chain] u_port0 "scan_in\[$chain\]"
}
stitch_chain [snake_order $csr_flops] [[$block findBTerm "scan_in\[12\]"] getNet] "scan_out\[12\]"
stitch_chain [snake_order $host_flops] [[$block findBTerm "scan_in\[13\]"] getNet] "scan_out\[13\]"

# Every scan flop of the top must be in a chain.
set open 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  error "scan stitch: $open scan flops are in no chain"
}
