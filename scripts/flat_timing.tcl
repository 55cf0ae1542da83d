# Flat timing across the hierarchy at one corner and in one mode: the top's
# netlist with every copy of the partition linked in, each level's own
# parasitics, and the top's constraints as sign-off reads them

set out $::env(FLAT_OUT)
file mkdir $out

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PORT_NETLIST)
link_design $::env(FLAT_TOP)

set partitions [get_cells -filter "ref_name == $::env(FLAT_PORT)"]
set partition_names [lsort -dictionary [lmap cell $partitions {get_full_name $cell}]]
if {[llength $partitions] != $::env(FLAT_PORT_COUNT)} {
  error "flat timing: [llength $partitions] instances of $::env(FLAT_PORT), expected $::env(FLAT_PORT_COUNT)"
}

# constraints and parasitics
# The loads of the constraints must stand before the parasitics are read.
# The port budgets count from the mean clock arrival over the built trees,
# so the constraints are read once more after the parasitics, as sign-off
# reads them.
set ::env(SIGNOFF_MODE) $::env(FLAT_MODE)
set ::clock_tree_built 0
read_sdc $::env(FLAT_SDC)
if {$::env(FLAT_TOP_SPEF) ne ""} {
  read_spef $::env(FLAT_TOP_SPEF)
}
foreach name $partition_names {
  read_spef -path $name $::env(FLAT_PORT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > $out/hold_paths.rpt
report_checks -path_delay max -format end -group_path_count 50 -digits 1 > $out/setup_ends.rpt
report_checks -path_delay min -format end -group_path_count 50 -digits 1 > $out/hold_ends.rpt

# Clock sinks and capture arrivals are taken in func only, where every
# clock runs at its own period.
if {$::env(FLAT_MODE) eq "func"} {
  source $::env(FLAT_ROOT)/scripts/flat_clocks.tcl
}

# The summary comes last, so that make sees a session only once it is whole.
set summary [open $out/summary.txt w]
puts $summary "corner $::env(FLAT_CORNER)"
puts $summary "mode $::env(FLAT_MODE)"
puts $summary "partitions [llength $partitions]"
foreach input {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_PORT_NETLIST FLAT_PORT_SPEF FLAT_SDC} {
  puts $summary "[string tolower [string range $input 5 end]] [expr {$::env($input) eq "" ? "none" : $::env($input)}]"
}
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
close $summary
