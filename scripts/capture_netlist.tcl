# Capture arrivals of one port of a small netlist, with its own constraints

foreach lib $::env(CAPTURE_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CAPTURE_NETLIST)
link_design $::env(CAPTURE_TOP)
read_sdc $::env(CAPTURE_SDC)
source [file join [file dirname [info script]] capture_arrivals.tcl]
