# Stage report at one corner: timing, clock trees and capture arrivals
# With REPORT_MODE set, the constraints are read as sign-off reads them in
# that mode, with its case analysis; without it, as the flow reads them.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_ODB)
source $::env(LAYER_PARASITICS_FILE)
set reports $::env(REPORT_DIR)
file mkdir $reports

# constraints
set ::clock_tree_built 1
if {[env_var_exists_and_non_empty REPORT_MODE]} {
  set ::env(SIGNOFF_MODE) $::env(REPORT_MODE)
}
read_sdc $::env(ROUTE_SDC_FILE)

# parasitics
# Extracted values reach the timer only through a SPEF. The constraints are
# read again once the wires are known, since their port budgets count from
# the tree's mean arrival.
switch $::env(REPORT_STAGE) {
  cts {
    estimate_parasitics -placement
  }
  grt {
    estimate_parasitics -global_routing
  }
  default {
    set spef $reports/[[ord::get_db_block] getName].spef
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    read_spef $spef
  }
}
read_sdc $::env(ROUTE_SDC_FILE)

# paths
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_latency -digits 1 > $reports/clock_latency.rpt
report_clock_skew -digits 1 > $reports/clock_skew.rpt

# capture, timed on both clock edges only in func
if {![env_var_exists_and_non_empty REPORT_MODE] || $::env(REPORT_MODE) eq "func"} {
  set ::env(CAPTURE_ARRIVALS) $reports/capture_arrivals.tsv
  source $::env(FLOW_ROOT)/scripts/capture_arrivals.tcl
}

# clock tree figures, from the register clock pins of each clock
# rising-edge latency at every register clock pin of a clock
proc sink_latencies {clock} {
  set latencies {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    foreach line [split $text "\n"] {
      if {[string first "($clock ^) " $line] == 0 && [regexp " r (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
        lappend latencies [expr {($early + $late) / 2}]
      }
    }
  }
  return $latencies
}

set summary [open $reports/summary.txt w]
puts $summary [format "stage %s" $::env(REPORT_STAGE)]
puts $summary [format "mode %s" [expr {[env_var_exists_and_non_empty REPORT_MODE] ? $::env(REPORT_MODE) : "flow"}]]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
foreach clock {clk_core rx_clk} {
  set latencies [sink_latencies $clock]
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  puts $summary [format "%s_sinks %d" $clock [llength $latencies]]
  puts $summary [format "%s_insertion_mean_ps %.1f" $clock [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
  puts $summary [format "%s_insertion_max_ps %.1f" $clock $high]
  puts $summary [format "%s_skew_ps %.1f" $clock [expr {$high - $low}]]
}
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $summary [format "cell_area_um2 %.1f" $cell_area]
close $summary
