# Slacks of a few boundary paths of the top, either flat (both levels'
# netlists and parasitics) or through the top's timing view alone, with the
# same plain constraints, for the hand-off's comparison

foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(COMPARE_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(COMPARE_TOP)
set flat [expr {$::env(COMPARE_KIND) eq "flat"}]

# Clocks at the pins only: the view carries its trees, the flat design its
# cells. Each port budget is zero, so a slack reads as the path's own time.
create_clock -name clk_core -period 740.7 [get_ports clk_core]
create_clock -name clk_host -period 1000 [get_ports clk_host]
foreach port {0 7} {
  create_clock -name rx${port}_clk -period 2500 [get_ports rx${port}_clk]
}
set_propagated_clock [all_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# The constraints' derates, in both sessions: the view carries no derate of
# its own, so a design that instances it derates its arcs as it does a cell's.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$flat} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
}

# boundary paths
set lanes {}
foreach port {0 7} {
  foreach lane {0 19} {
    set pin [get_ports "rx${port}_data\[$lane\]"]
    set_input_delay 0 -clock rx${port}_clk $pin
    set_input_delay 0 -clock rx${port}_clk -clock_fall -add_delay $pin
    lappend lanes $pin
  }
}
set core_outputs [get_ports {rx0_stop[0] rx7_stop[0]}]
set host_inputs [get_ports {s_axis_tvalid m_axis_tready}]
set host_outputs [get_ports {m_axis_tvalid s_axis_tready}]
set_output_delay 0 -clock clk_core $core_outputs
set_input_delay 0 -clock clk_host $host_inputs
set_output_delay 0 -clock clk_host $host_outputs

if {$flat} {
  read_spef $::env(COMPARE_TOP_SPEF)
  foreach cell [get_cells -filter "ref_name == $::env(COMPARE_PORT)"] {
    read_spef -path [get_full_name $cell] $::env(COMPARE_PORT_SPEF)
  }
}

proc slack_of {pin property} {
  set slack [get_property $pin $property]
  if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e20} {
    error "compare: no $property at [get_full_name $pin]"
  }
  return [format %.1f $slack]
}

set stream [open $::env(COMPARE_OUT) w]
puts $stream "pin\tsetup_slack_ps\thold_slack_ps"
foreach pin [concat $lanes $host_inputs $core_outputs $host_outputs] {
  puts $stream [join [list [get_full_name $pin] [slack_of $pin slack_max] [slack_of $pin slack_min]] "\t"]
}
close $stream
