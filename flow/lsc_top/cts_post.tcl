# After the tree builder: clk_core built to its insertion, then repair

# The flow reads the constraints with both test pins free, so that shift
# paths get hold repair. clk_csr then reaches its registers both through
# the divider and through the bypass, 200 to 470 ps apart, and hold repair
# pads every clk_csr path for that spread. We hold scan_mode low here, which
# leaves the bypass to the shift-mode reports.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(ROUTE_SDC_FILE)
set_case_analysis 0 [get_ports scan_mode]
set_propagated_clock [all_clocks]

# rx clocks
# Each rx clock pin runs through its port buffer to one partition's rx_clk
# pin, where the capture tree starts, matched to the lanes, which pass the
# same buffer. The tree builder put a root buffer on each, which delayed the
# clock against the lanes by some 40 ps at SS (run T15), so any buffer that
# it added on either side of the port buffer comes out again.
set block [ord::get_db_block]
proc take_out_buffer {load_term wanted_net label} {
  set net [$load_term getNet]
  if {$net eq $wanted_net} {
    return 0
  }
  set buffer [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]] || [[$buffer findITerm A] getNet] ne $wanted_net
      || [llength [$net getITerms]] != 2} {
    error "$label: [$net getName] is not one buffer from [$wanted_net getName]"
  }
  odb::dbITerm_disconnect $load_term
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  odb::dbITerm_connect $load_term $wanted_net
  return 1
}
for {set port 0} {$port < 8} {incr port} {
  set pin_net [[$block findBTerm rx${port}_clk] getNet]
  set port_buffer [$block findInst port_buffer_rx${port}_clk]
  set inner_net [$block findNet rx${port}_clk_partition]
  if {$port_buffer eq "NULL" || $inner_net eq "NULL"} {
    error "rx clock $port: no port buffer"
  }
  set taken [take_out_buffer [$port_buffer findITerm A] $pin_net "rx clock $port"]
  incr taken [take_out_buffer [[$block findInst u_port$port] findITerm rx_clk] $inner_net "rx clock $port"]
  puts "rx clock $port: $taken buffers of the tree builder taken out"
}

# scan chains by leaf
source $::env(FLOW_ROOT)/flow/common/scan_reorder.tcl
set core_exits {}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend core_exits [[[$block findInst u_port0] findITerm "scan_in\[$chain\]"] getNet]
}
reorder_chains $core_exits
foreach chain {12 13} {
  reorder_chains [list [[$block findBTerm "scan_out\[$chain\]"] getNet]]
}

source $::env(FLOW_ROOT)/flow/lsc_top/clock_insertion.tcl

# SRAM clocks
# Hold into the SRAMs is met by their clock arrival, not by buffers on their
# pins. The builder balances each SRAM's clock gate against the registers,
# so we move the gate up its branch, one buffer at a time, until the macro
# is clocked ahead of the registers' mean by the lead asked for.
set register_mean [mean_clock_arrival clk_core slow]
set lead $::env(SRAM_CLOCK_LEAD_PS)
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set macro_pin [get_pins -of_objects $macro -filter "name == clk"]
  set driver [[[[[ord::get_db_block] findInst [get_full_name $macro]] findITerm clk] getNet] getFirstOutput]
  while {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  set gate_clock [[$driver getInst] findITerm CLK]
  set moves 0
  while {[clock_arrival_at $macro_pin] > $register_mean - $lead && $moves < 4} {
    set leaf [$gate_clock getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set parent [[[$driver getInst] findITerm A] getNet]
    odb::dbITerm_disconnect $gate_clock
    odb::dbITerm_connect $gate_clock $parent
    incr moves
  }
  puts [format "%s: clock at %.1f ps against the registers' %.1f, %d moves" [get_full_name $macro] [clock_arrival_at $macro_pin] $register_mean $moves]
}

# partition pins
# The builder sees each partition's clk_core pin as one sink, so the
# partitions' flops arrive behind their pins by the partition's own
# insertion. Where that leaves a partition early against the top's
# registers, we put buffers in front of its pin until it comes within
# 10 ps of their mean.
set register_mean [mean_clock_arrival clk_core slow]
foreach pin [get_pins u_port*/clk_core] {
  set added 0
  while {[clock_arrival_at $pin] + $::env(PORT_CLOCK_INSERTION_PS) < $register_mean - 10 && $added < 8} {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin -buffer_name clk_core_port_delay -net_name clk_core_port_delay_net
    incr added
  }
  puts [format "%s: partition sinks at %.1f ps against the registers' %.1f, %d buffers" [get_full_name $pin] \
    [expr {[clock_arrival_at $pin] + $::env(PORT_CLOCK_INSERTION_PS)}] $register_mean $added]
}

# clk_csr
# Its registers sit behind the divider, its bypass gate and their own tree,
# so the divider is moved up the clk_core tree, one buffer at a time, until
# they reach their insertion less the chain that comes next, which delays
# the divider with every other clk_core sink.
set divider [get_cells {u_csr_clock/divided$_DFF_P_}]
set divider_clock [[[ord::get_db_block] findInst [get_full_name $divider]] findITerm CLK]
set chain_delay [expr {$::env(CLOCK_INSERTION_PS) - [clock_insertion_mean]}]
set csr_target [expr {$::env(CSR_CLOCK_INSERTION_PS) - $chain_delay}]
proc hang_divider {divider_clock target step_back} {
  set moves 0
  set arrival [mean_clock_arrival clk_csr slow]
  while {$arrival > $target && $moves < 12} {
    set leaf [$divider_clock getNet]
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    odb::dbITerm_disconnect $divider_clock
    odb::dbITerm_connect $divider_clock [[[$driver getInst] findITerm A] getNet]
    set previous_arrival $arrival
    set arrival [mean_clock_arrival clk_csr slow]
    incr moves

    # one step back where that lands nearer the target
    if {$step_back && $arrival < $target && $target - $arrival > $previous_arrival - $target} {
      odb::dbITerm_disconnect $divider_clock
      odb::dbITerm_connect $divider_clock $leaf
      incr moves -1
      break
    }
  }
  return $moves
}
set moves [hang_divider $divider_clock $csr_target 1]
puts [format "clk_csr insertion %.1f ps ahead of the chain, %.1f wanted, divider moved up %d buffers" \
  [mean_clock_arrival clk_csr slow] $csr_target $moves]

# insertion
# The tree builder makes the shortest tree it can, so the rest of the
# insertion is one chain of buffers between the pin and the tree's root,
# which delays every clk_core sink alike and the clk_csr divider with them.
# It is sized last, once the divider hangs where it stays, and it stands
# 12 um below the core's edge, clear of the north pins' access.
set pin_net [[$block findBTerm clk_core] getNet]
set root [lindex [$pin_net getITerms] 0]
set root_pin [get_pins [[$root getInst] getName]/[[$root getMTerm] getName]]
set mean [clock_insertion_mean]
set target $::env(CLOCK_INSERTION_PS)
puts [format "clk_core insertion %.1f ps before the chain, %.1f wanted" $mean $target]
set pin_box [[$block findBTerm clk_core] getBBox]
set chain_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set chain_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 12.0}]
set start [clock_arrival_at $root_pin]
set stages 0
while {[clock_arrival_at $root_pin] - $start < $target - $mean && $stages < 60} {
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$pin_net getName] \
    -location [list $chain_x $chain_y] -buffer_name clk_core_insertion -net_name clk_core_insertion_net]
  set_dont_touch $buffer
  incr stages
}
puts [format "clk_core insertion chain: %d stages, %.1f ps" $stages [expr {[clock_arrival_at $root_pin] - $start}]]

# Where the tree alone brings clk_csr too late, the divider climbs on into
# the chain until its registers are no later than their insertion. The ECO
# stage adds what extraction then leaves short, after the bypass gate.
set moves [hang_divider $divider_clock $::env(CSR_CLOCK_INSERTION_PS) 0]
puts [format "clk_csr insertion %.1f ps after the chain, divider moved up %d more buffers" \
  [mean_clock_arrival clk_csr slow] $moves]

# The port budgets follow the tree's mean arrival.
read_sdc $::env(ROUTE_SDC_FILE)
set_case_analysis 0 [get_ports scan_mode]
set_propagated_clock [all_clocks]
puts [format "clk_core insertion %.1f ps after the chain" [clock_insertion_mean]]

repair_timing_helper
detailed_placement
check_placement -verbose
