# Before the tree builder: the capture tree by hand, then the nets left to the builder

source $::env(FLOW_ROOT)/flow/lsc_port/capture_tree.tcl

# nets for the builder
# It builds only the nets named here, so the capture tree stays as it is.
# The rx FIFO's clock gates sit on the branch, and each gated net is named
# too, or it would be left with no tree at all.
set block [ord::get_db_block]
set clock_nets [list [[$block findBTerm clk_core] getNet] [$block findNet rx_clock_branch]]
foreach net $clock_nets {
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [$term getMTerm] eq [[$inst getMaster] findMTerm CLK]} {
      lappend clock_nets [[$inst findITerm GCLK] getNet]
    }
  }
}
set clock_net_names [lmap net $clock_nets {$net getName}]
puts "clock tree: building [llength $clock_nets] nets: $clock_net_names"

# The builder spends skew on timing unless it is bounded. 45 ps leaves 15 of
# the partition's 60 for routing, and 60 ps of slew at SS keeps the clock
# pins under the kit's limit at the typical corner.
set ::env(CTS_ARGS) [list -clk_nets $clock_net_names \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -max_skew $::env(CTS_MAX_SKEW) -max_slew $::env(CTS_MAX_SLEW)]
