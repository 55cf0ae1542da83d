# Placed timing of one sign-off mode at the slow corner, with the case
# analysis that sign-off applies in that mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

set ::env(SIGNOFF_MODE) $::env(REPORT_MODE)
read_sdc $::env(REPORT_SDC)
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

set reports $::env(REPORT_DIR)
file mkdir $reports

# paths
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 1 > $reports/hold_paths.rpt
report_checks -path_delay max -format end -group_path_count 100 -digits 1 > $reports/setup_ends.rpt
check_setup -verbose -unconstrained_endpoints > $reports/unconstrained.rpt

# Clock source ports, such as a forwarded clock's output, are no data
# endpoints; the check leaves them out.
set clock_ports [open $reports/clock_ports.txt w]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      puts $clock_ports [get_property $source full_name]
    }
  }
}
close $clock_ports

# figures
set summary [open $reports/summary.txt w]
puts $summary [format "mode %s" $::env(REPORT_MODE)]
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
close $summary
