# Partition abstract for the top: LEF of the placed outline and a slow-corner timing view

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
read_sdc $::env(ABSTRACT_DIR)/abstract.sdc
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name lsc_port_slow $::env(ABSTRACT_DIR)/lsc_port_slow.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/lsc_port.lef
