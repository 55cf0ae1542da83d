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

# Chains 0 to 3 run from the north scan pins to port 0 at the west end of
# the partition row.
set core_order [chain_order $core_flops [bterm_point "scan_in\[0\]"] [iterm_point u_port0 "scan_in\[0\]"]]
set core_chains [deal_chains $core_order 4]
for {set chain 0} {$chain < 4} {incr chain} {
  set flops [with_first [lindex $core_chains $chain] [bterm_point "scan_in\[$chain\]"]]
  set flops [with_last $flops [iterm_point u_port0 "scan_in\[$chain\]"]]
  stitch_ahead_of $flops u_port0 "scan_in\[$chain\]"
}

# The clk_csr and clk_host chains start and end at the north scan pins.
foreach {chain flops} [list 12 $csr_flops 13 $host_flops] {
  set start [bterm_point "scan_in\[$chain\]"]
  set end [bterm_point "scan_out\[$chain\]"]
  set flops [with_last [with_first [chain_order $flops $start $end] $start] $end]
  stitch_chain $flops [[$block findBTerm "scan_in\[$chain\]"] getNet] "scan_out\[$chain\]"
}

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
