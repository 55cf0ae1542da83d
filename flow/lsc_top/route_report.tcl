# Top stage report at one corner: timing and clock trees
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
set_propagated_clock [all_clocks]

# paths
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_clock_latency -digits 1 > $reports/clock_latency.rpt

# clock arrivals
# rising-edge arrival, midway between early and late, at each pin of a clock
proc rise_arrivals {clock pins} {
  set arrivals {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set at [string first "($clock ^) r " $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length "($clock ^) r "]}] end] %f:%f early late] == 2} {
      lappend arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $arrivals
}

proc spread {name values out} {
  if {![llength $values]} {
    puts $out [format "%s_sinks 0" $name]
    return
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  puts $out [format "%s_sinks %d" $name [llength $values]]
  puts $out [format "%s_insertion_mean_ps %.1f" $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  puts $out [format "%s_insertion_min_ps %.1f" $name $low]
  puts $out [format "%s_insertion_max_ps %.1f" $name $high]
  puts $out [format "%s_skew_ps %.1f" $name [expr {$high - $low}]]
}

set summary [open $reports/summary.txt w]
puts $summary [format "stage %s" $::env(REPORT_STAGE)]
puts $summary [format "mode %s" [expr {[env_var_exists_and_non_empty REPORT_MODE] ? $::env(REPORT_MODE) : "flow"}]]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]

# clk_core across the hierarchy
# A partition's sinks count at its pin's arrival plus the routed partition's
# own insertion, from its earliest to its latest sink. The clk_csr divider
# is reported apart: it is clocked early on purpose, as the root of
# clk_csr, and launches no clk_core data.
set divider_pins [get_pins -of_objects [get_cells -quiet {u_csr_clock/divided*}] -filter "name == CLK"]
set top_arrivals [rise_arrivals clk_core [get_pins [lmap pin [all_registers -rise_clock clk_core -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  expr {$master eq "lsc_port" || [string match fakeram* $master] || [string match "u_csr_clock/divided*" [get_full_name $pin]] ? [continue] : $pin}
}]]]
spread clk_core_divider [dict values [rise_arrivals clk_core $divider_pins]] $summary
set port_arrivals [rise_arrivals clk_core [get_pins u_port*/clk_core]]
set sram_arrivals [rise_arrivals clk_core [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fakeram*"] -filter "name == clk"]]
set top_values [dict values $top_arrivals]
spread clk_core_top $top_values $summary
spread clk_core_partition_pin [dict values $port_arrivals] $summary
spread clk_core_sram [dict values $sram_arrivals] $summary
set hierarchy $top_values
set total [tcl::mathop::+ {*}$top_values]
dict for {pin arrival} $port_arrivals {
  lappend hierarchy [expr {$arrival + $::env(PORT_CLOCK_INSERTION_MAX_PS)}]
  lappend hierarchy [expr {$arrival + $::env(PORT_CLOCK_INSERTION_MAX_PS) - $::env(PORT_CLOCK_SKEW_PS)}]
  set total [expr {$total + $::env(PORT_CLOCK_SINKS) * ($arrival + $::env(PORT_CLOCK_INSERTION_PS))}]
}
set count [expr {[llength $top_values] + $::env(PORT_CLOCK_SINKS) * [dict size $port_arrivals]}]
puts $summary [format "clk_core_hierarchy_insertion_mean_ps %.1f" [expr {$total / $count}]]
puts $summary [format "clk_core_hierarchy_skew_ps %.1f" [expr {[tcl::mathfunc::max {*}$hierarchy] - [tcl::mathfunc::min {*}$hierarchy]}]]

foreach clock {clk_csr clk_host} {
  spread $clock [dict values [rise_arrivals $clock [all_registers -rise_clock $clock -edge_triggered -clock_pins]]] $summary
}
spread clk_csr_pin [dict values [rise_arrivals clk_csr [get_ports clk_csr]]] $summary

set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
puts $summary [format "cell_area_um2 %.1f" $cell_area]
close $summary
