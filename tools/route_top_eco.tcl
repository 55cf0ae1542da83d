# ECO stage on the routed top (laypnr, run by tools/route_top.mk)
#
# The routed top is timed in both modes at SS and FF at once, each mode with
# its constraints read as sign-off reads them, on extracted wires. Hold is
# repaired with a margin in all four scenes, setup kept in func, and the new
# cells are placed, routed and extracted again by repair_routed_timing. The
# trace lanes and rx clocks at the top stay as they are, so that the
# capture's matching from pin to flop does not change. Fillers come back
# after the repair.
#
# Inputs (environment): ECO_INPUT and ECO_OUTPUT (databases),
# ECO_HOLD_MARGIN and ECO_SETUP_MARGIN (ps), ECO_REPORT (summary file), the
# insertion targets of flow/lsc_top/route_config.mk and the partition's
# clock figures (PORT_CLOCK_SINKS, PORT_CLOCK_INSERTION_PS).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1

# parasitics of the routed wires
set spef [file rootname $::env(ECO_OUTPUT)].spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef

# two modes: func on the corners of read_liberty.tcl, shift on two scenes
# of its own. The port budgets count from the propagated tree.
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
read_spef $spef
foreach mode {func shift} {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc -mode $mode $::env(ROUTE_SDC_FILE)
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func

proc scene_slacks {label} {
  set lines {}
  foreach scene [get_scenes] {
    lappend lines [format "%s %s setup_wns_ps %.1f hold_wns_ps %.1f" $label [get_name $scene] \
      [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  return $lines
}
set before [scene_slacks before]
puts [join $before "\n"]

# trace lanes, rx clocks and stop pins at the top stay untouched: each
# port net and the net from its port buffer to the partition
set kept [get_nets -quiet {rx*_data* rx*_clk rx*_clk_partition rx*_stop*}]
if {[llength $kept] != 480} {
  error "expected 480 trace nets at the top (240 pins, each with its port buffer), found [llength $kept]"
}
set_dont_touch $kept
set_dont_touch [get_cells port_buffer_*]

set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
remove_fillers
set fill_before [expr {$cells_before - [llength [$block getInsts]]}]

# clk_csr divider: the tree stage hangs its clock pin on a trunk net whose
# buffers stand about 100 um away, and its clock pin's slew was 70.2 ps at
# TT in run TS2 (limit 60). A buffer halfway along drives the rest of that
# wire alone; beside the trunk buffer it still left 75.9 ps at SS (run T19).
set divider_clock [get_pins {u_csr_clock/divided$_DFF_P_/CLK}]
set divider_inst [$block findInst {u_csr_clock/divided$_DFF_P_}]
set trunk_driver [[[$divider_inst findITerm CLK] getNet] getFirstOutput]
set trunk_at [[$trunk_driver getInst] getLocation]
set divider_at [$divider_inst getLocation]
set clear_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMax]] - 12.0}]
set halfway_x [ord::dbu_to_microns [expr {([lindex $trunk_at 0] + [lindex $divider_at 0]) / 2}]]
set halfway_y [ord::dbu_to_microns [expr {([lindex $trunk_at 1] + [lindex $divider_at 1]) / 2}]]

# The cells that stand keep their places while the new clock cells are
# legalised: in run T18 the placer shifted cells under the north pins, and
# two of their pin nets were left open there (more nets than tracks).
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
set divider_buffer [insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $divider_clock \
  -location [list $halfway_x [expr {min($halfway_y, $clear_y)}]] \
  -buffer_name clk_csr_divider_buffer -net_name clk_csr_divider_clock]
set_dont_touch $divider_buffer
puts [format "clk_csr divider clock pin behind %s" [get_full_name $divider_buffer]]

# ports without a buffer
# Sign-off asks for a buffer or a register between every port that switches
# and its logic. Placement buffers the ports, but a repair may take such a
# buffer out again: in run T20 s_axil_wvalid met an AND gate straight from
# its pin. A port that meets a gate other than a buffer or a register gets a
# buffer here, beside its pin, and every port's buffer is then kept from the
# repair. The trace pins have theirs already, and the clock pins start their
# trees.
set core_box [$block getCoreArea]
set clock_ports {}
foreach port [get_ports {clk_core clk_host clk_csr rx*_clk}] {
  lappend clock_ports [get_full_name $port]
}
set port_buffer_count 0
set added_port_buffers {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[string match rx*_data* $name] || [string match rx*_stop* $name] || [lsearch -exact $clock_ports $name] >= 0
      || [[$block findBTerm $name] getSigType] ne "SIGNAL"} {
    continue
  }
  set net [get_nets -of_objects $port]
  set gates 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    if {[llength $cell] == 0} {
      continue
    }
    if {[get_property $cell is_buffer]} {
      set_dont_touch [get_cells -of_objects $pin]
      incr port_buffer_count
    } elseif {![get_property $cell is_sequential] && ![string match fakeram* [get_name $cell]] && [get_name $cell] ne "lsc_port"} {
      incr gates
    }
  }
  if {$gates == 0} {
    continue
  }
  set box [[$block findBTerm $name] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core_box xMin]), [$core_box xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core_box yMin]), [$core_box yMax])}]
  set base [string map {[ _ ] {}} $name]
  set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_full_name $net] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_buffer_$base -net_name ${base}_buffered]
  set_dont_touch $buffer
  lappend added_port_buffers [get_full_name $buffer]
  incr port_buffer_count
}
puts "port buffers: $port_buffer_count buffers at ports kept, [llength $added_port_buffers] added: $added_port_buffers"

# The divider buffer is routed and extracted before the insertion is
# measured: its wire delays clk_csr by some 14 ps (run T19).
proc route_new_cells {label locked spef} {
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  set markers [finish_route]
  if {$markers == 0} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
  } else {
    puts "$label: $markers router markers, left to the repair's routing"
  }
  return $markers
}
route_new_cells "divider buffer" $locked $spef

# clock insertion
# The tree stage sizes the clk_core chain on placement estimates, which
# came out some 45 ps short once extracted (run H4). Whole stages go on at
# the head of that chain, and then after the clk_csr bypass gate, until
# each mean insertion at SS is nearest its target. Both add the same delay
# to every sink of their clock, so skew does not change.
source $::env(FLOW_ROOT)/flow/lsc_top/clock_insertion.tcl
# A stage that overshoots comes out again by hand: the resizer's
# remove_buffers keeps a buffer that a clock port drives (RSZ-0097, run T24,
# whose trial stage of clk_core stayed in and took the insertion from 649.6
# to 674.0 ps). Its loads go back to its input net, and the buffer and its
# output net are deleted.
proc undo_stage {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || $inst eq ""} {
    error "no trim stage $name to take out"
  }
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if {[llength [$output_net getBTerms]] != 0} {
    error "trim stage $name drives a port; it is not taken out"
  }
  set loads {}
  foreach iterm [$output_net getITerms] {
    if {[[$iterm getInst] getName] ne $name} {
      lappend loads $iterm
    }
  }
  # a load kept from the repair (the chain head) is freed for the move alone
  foreach iterm $loads {
    set load [$iterm getInst]
    set kept [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input_net
    $load setDoNotTouch $kept
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  puts [format "trim stage %s taken out again, %d loads back on %s" $name [llength $loads] [$input_net getName]]
}
proc trim_insertion {label net_name location target measure} {
  set stages {}
  set value [$measure]
  set start $value
  while {$value < $target && [llength $stages] < 8} {
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net_name -location $location \
      -buffer_name ${label}_trim -net_name ${label}_trim_net]
    set previous $value
    set value [$measure]
    if {$value - $target > $target - $previous} {
      undo_stage [get_full_name $buffer]
      set value [$measure]
      if {abs($value - $previous) > 8.0} {
        error [format "%s: the stage taken out again leaves %.1f ps, not the %.1f ps before it" $label $value $previous]
      }
      break
    }
    lappend stages $buffer
  }
  foreach buffer $stages {
    set_dont_touch $buffer
  }
  puts [format "%s insertion %.1f ps before the trim, %.1f after %d stages, %.1f wanted" \
    $label $start $value [llength $stages] $target]
  return [list $start $value [llength $stages]]
}
proc csr_insertion_mean {} {
  mean_clock_arrival clk_csr slow
}
set core_pin_net [[$block findBTerm clk_core] getNet]
set chain_head [[lindex [$core_pin_net getITerms] 0] getInst]
set chain_at [$chain_head getLocation]
set bypass_net [[[$block findInst u_csr_clock/u_bypass/u_mux] findITerm Y] getNet]
set bypass_at [[$block findInst u_csr_clock/u_bypass/u_mux] getLocation]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
set core_trim [trim_insertion clk_core [$core_pin_net getName] \
  [list [ord::dbu_to_microns [lindex $chain_at 0]] [expr {min([ord::dbu_to_microns [lindex $chain_at 1]], $clear_y)}]] \
  $::env(CLOCK_INSERTION_PS) clock_insertion_mean]
set csr_trim [trim_insertion clk_csr [$bypass_net getName] \
  [list [ord::dbu_to_microns [lindex $bypass_at 0]] [expr {min([ord::dbu_to_microns [lindex $bypass_at 1]], $clear_y)}]] \
  $::env(CSR_CLOCK_INSERTION_PS) csr_insertion_mean]
if {[route_new_cells "insertion trim" $locked $spef] == 0} {
  puts [format "clock insertion once routed: clk_core %.1f ps, clk_csr %.1f ps" [clock_insertion_mean] [csr_insertion_mean]]
}

repair_routed_timing \
  -hold_margin $::env(ECO_HOLD_MARGIN) \
  -setup_margin $::env(ECO_SETUP_MARGIN) \
  -route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]

set cells_repaired [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
# markers left on the routed top, and wiring faults
set markers [finish_route]
set wiring [check_wiring]
if {![string is integer -strict $markers] || ![string is integer -strict $wiring]} {
  error "unread counts: router markers '$markers', wiring faults '$wiring'"
}

# the repaired top, extracted afresh
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
set after [scene_slacks after]
puts [join $after "\n"]

set summary [open $::env(ECO_REPORT) w]
puts $summary [join $before "\n"]
puts $summary [join $after "\n"]
puts $summary [format "cells_before %d" [expr {$cells_before - $fill_before}]]
puts $summary [format "cells_after %d" $cells_repaired]
set_scene slow
puts $summary [format "divider_clock_slew_ss_ps %.1f" [get_property $divider_clock slew_max]]
puts $summary [format "clk_core_trim_stages %d" [lindex $core_trim 2]]
puts $summary [format "clk_core_insertion_before_trim_ps %.1f" [lindex $core_trim 0]]
puts $summary [format "clk_csr_trim_stages %d" [lindex $csr_trim 2]]
puts $summary [format "clk_csr_insertion_before_trim_ps %.1f" [lindex $csr_trim 0]]
puts $summary [format "clk_core_insertion_after_ps %.1f" [clock_insertion_mean]]
puts $summary [format "clk_csr_insertion_after_ps %.1f" [csr_insertion_mean]]
puts $summary [format "port_buffers_added %d" [llength $added_port_buffers]]
puts $summary [format "router_markers %s" $markers]
puts $summary [format "wiring_faults %s" $wiring]
close $summary

orfs_write_db $::env(ECO_OUTPUT)
if {$markers != 0 || $wiring != 0} {
  error "ECO left $markers router markers and $wiring wiring faults"
}
