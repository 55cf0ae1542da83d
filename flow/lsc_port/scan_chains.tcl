# Partition chains: four on clk_core, one on rx_clk

source $::env(FLOW_ROOT)/flow/common/scan_stitch.tcl
set block [ord::get_db_block]

# The scan pins sit together at the north-west corner, so each chain runs
# out from them and back.
set core_order [chain_order [scan_flops clk_core rise] [bterm_point "scan_in\[0\]"] [bterm_point "scan_out\[0\]"]]
set core_chains [deal_chains $core_order 4]
for {set chain 0} {$chain < 4} {incr chain} {
  set flops [with_first [lindex $core_chains $chain] [bterm_point "scan_in\[$chain\]"]]
  set flops [with_last $flops [bterm_point "scan_out\[$chain\]"]]
  stitch_chain $flops [[$block findBTerm "scan_in\[$chain\]"] getNet] "scan_out\[$chain\]"
}

# The falling-edge flops come first, so each shift clock moves every bit by
# exactly one flop. They are taken down from the pins, the rising-edge flops
# back up to them.
set rx_in [bterm_point "scan_in\[4\]"]
set rx_out [bterm_point "scan_out\[4\]"]
set fall_flops [with_first [snake_order [scan_flops rx_clk fall] 1 [lindex $rx_out 0]] $rx_in]
set rise_flops [with_last [snake_order [scan_flops rx_clk rise] 0 [lindex $rx_out 0]] $rx_out]
stitch_chain [concat $fall_flops $rise_flops] [[$block findBTerm "scan_in\[4\]"] getNet] "scan_out\[4\]"
