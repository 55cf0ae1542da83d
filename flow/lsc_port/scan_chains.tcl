# Partition chains: four on clk_core, one on rx_clk

source $::env(FLOW_ROOT)/flow/common/scan_stitch.tcl
set block [ord::get_db_block]

set core_chains [split_chains [snake_order [scan_flops clk_core rise]] 4]
for {set chain 0} {$chain < 4} {incr chain} {
  stitch_chain [lindex $core_chains $chain] [[$block findBTerm "scan_in\[$chain\]"] getNet] "scan_out\[$chain\]"
}

# The falling-edge flops come first, so each shift clock moves every bit by
# exactly one flop.
set rx_chain [concat [snake_order [scan_flops rx_clk fall]] [snake_order [scan_flops rx_clk rise]]]
stitch_chain $rx_chain [[$block findBTerm "scan_in\[4\]"] getNet] "scan_out\[4\]"
