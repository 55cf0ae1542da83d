# Partition views from its routed layout: LEF, and one corner's timing view a session
# With several corners loaded, every view would get the slow clock-to-output.
# The clock stays propagated, so the view carries the partition's own tree.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# The port budgets count from the tree's mean arrival, so the constraints
# are read again once the wires are extracted.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
# Extracted values reach the timer only through a SPEF.
set spef $::env(VIEW_DIR)/lsc_port_$::env(VIEW_CORNER).spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

set corner $::env(VIEW_CORNER)
write_timing_model -library_name lsc_port_$corner $::env(VIEW_DIR)/lsc_port_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/lsc_port.lef
}
report_clock_latency -digits 1 > $::env(VIEW_DIR)/clock_latency_$corner.rpt

# clk_core insertion from the pin, with no driver in front of it, as the
# top's tree adds it to the pin's arrival
set latencies {}
foreach pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set at [string first "(clk_core ^) r " $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + 15}] end] %f:%f early late] == 2} {
    lappend latencies [expr {($early + $late) / 2}]
  }
}
set low [tcl::mathfunc::min {*}$latencies]
set high [tcl::mathfunc::max {*}$latencies]
set figures [open $::env(VIEW_DIR)/clock_$corner.txt w]
puts $figures [format "clk_core_sinks %d" [llength $latencies]]
puts $figures [format "clk_core_insertion_mean_ps %.1f" [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
puts $figures [format "clk_core_insertion_max_ps %.1f" $high]
puts $figures [format "clk_core_skew_ps %.1f" [expr {$high - $low}]]
close $figures
