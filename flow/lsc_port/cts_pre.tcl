# Before the tree builder: output buffers, the capture tree by hand and the nets left to the builder

# output buffers
# The chains are stitched after placement has buffered the ports, so a
# chain's exit may leave its last flop straight for the pin. Each such
# output gets a buffer at its pin, which the flop's other loads do not see.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set name [string map {[ _ ] ""} [$bterm getName]]
  set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  # The net takes a name of its own, since Verilog keeps one namespace for
  # nets and instances.
  set pin_net [odb::dbNet_create $block ${name}_pin]
  $bterm disconnect
  $bterm connect $pin_net
  odb::dbITerm_connect [$buffer findITerm A] $net
  odb::dbITerm_connect [$buffer findITerm Y] $pin_net
  incr buffered
}
puts "output buffers: $buffered added"

source $::env(FLOW_ROOT)/flow/lsc_port/capture_tree.tcl

# nets for the builder
# It builds only the nets named here, so the capture tree stays as it is.
# The rx FIFO's clock gates sit on the branch, and each gated net is named
# too, or it would be left with no tree at all.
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
