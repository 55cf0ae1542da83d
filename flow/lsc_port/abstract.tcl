# Partition views for the top: LEF of the placed outline and one corner's timing view
# Each corner runs in a session of its own, since with several corners loaded
# every view would get the slow clock-to-output.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
read_sdc $::env(ABSTRACT_DIR)/abstract.sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

set corner $::env(ABSTRACT_CORNER)
write_timing_model -library_name lsc_port_$corner $::env(ABSTRACT_DIR)/lsc_port_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/lsc_port.lef
}
