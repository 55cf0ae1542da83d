# Synthesis of one level at the slow corner, run as: gatesyn tools/synth.tcl
# Settings come from the environment that tools/flow.mk exports.

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)
set_flatten_separator /

# libraries
# LVT comes first and sets the units, then RVT and SLVT, then the macros.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef -library $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# registers stay as written
# Signoff's rtl check pairs registers by name, and the scan swap later needs
# every register present, so none is dropped, joined or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
foreach box $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $box
}
# Modules that the design's file list lacks come from the RTL folder.
read_rtl -top $top -library_dir $::env(SYNTH_RTL_DIR) {*}$::env(SYNTH_RTL)
if {[file isdirectory /opt/signoff]} {
  read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
} else {
  read_sdc $::env(SYNTH_SDC)
}

synthesize -effort medium

# reports
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_estimate > $out_dir/estimate.rpt

write_netlist -flat $out_dir/$top.v
