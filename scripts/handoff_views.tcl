# Views of a routed level at one corner, from its final database
# With VIEW_MODE set, the session writes that mode's constraints as sign-off
# reads them, on the parasitics that VIEW_SPEF names. Otherwise it extracts
# the layout and writes the corner's SPEF and timing view, and the LEF with
# VIEW_LEF set.

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
source $::env(VIEW_RC)

set name [[ord::get_db_block] getName]
set out $::env(VIEW_DIR)
file mkdir $out

# constraints of one mode
# The port budgets count from the tree's mean arrival, so the constraints
# are read once before the parasitics, for the loads, and once after.
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) ne ""} {
  set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  read_spef $::env(VIEW_SPEF)
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -digits 4 $out/${name}_$::env(VIEW_MODE).sdc
  exit
}

# parasitics
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set spef $out/${name}_$::env(VIEW_CORNER).spef
extract_parasitics -ext_model_file $::env(VIEW_RCX_RULES)
write_spef $spef
read_spef $spef
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# timing view and abstract
write_timing_model -library_name ${name}_$::env(VIEW_CORNER) $out/${name}_$::env(VIEW_CORNER).lib
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $out/$name.lef
}
report_clock_latency -digits 1 > $out/clock_latency_$::env(VIEW_CORNER).rpt
