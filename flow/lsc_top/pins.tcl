# Top pins from the pin order, all on M5 at the die edge

source $::env(FLOW_ROOT)/flow/common/pin_order.tcl
source $::env(FLOW_ROOT)/flow/lsc_top/geometry.tcl
set order [read_pin_order $::env(PIN_ORDER)]

proc place_south {name x} {
  place_pin -pin_name $name -layer M5 -location [list [snap_to_track M5 $x] 0] -pin_size {0.024 0.4}
}

# trace ports and the host group
# A trace pin sits straight below the partition pin that it feeds, so its
# wire is one short M5 segment across the gap under the partition row.
set host_pins {}
foreach name [dict get $order S] {
  if {[regexp {^rx(\d)_(.*)$} $name -> port partition_pin]} {
    set mterm [$partition_master findMTerm rx_$partition_pin]
    set box [$mterm getBBox]
    set x [expr {[column_x [port_column $port]] + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    place_south $name $x
  } else {
    lappend host_pins $name
  }
}
set host_pitch [expr {($partition_width - 2.0) / [llength $host_pins]}]
set x [expr {[column_x $host_column] + 1.0 + $host_pitch / 2}]
foreach name $host_pins {
  place_south $name $x
  set x [expr {$x + $host_pitch}]
}

# north edge
# clk_core stands at the middle of the die, where the clock trunk starts.
set north_pins [dict get $order N]
set north_pitch 0.96
set x [expr {$die_width / 2 - [lsearch -exact $north_pins clk_core] * $north_pitch}]
foreach name $north_pins {
  place_pin -pin_name $name -layer M5 -location [list [snap_to_track M5 $x] $die_height] -pin_size {0.024 0.4}
  set x [expr {$x + $north_pitch}]
}
