# Partition pins from the pin order, all on M5 at the die edge

source $::env(FLOW_ROOT)/flow/common/pin_order.tcl
set order [read_pin_order $::env(PIN_ORDER)]
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# trace port
# The lanes and their clock sit at a fixed pitch in the middle of the south
# edge, so the top can run each one straight down to its own pin.
set south_pitch 0.96
set south_pins [dict get $order S]
set x [expr {($die_width - ([llength $south_pins] - 1) * $south_pitch) / 2}]
foreach name $south_pins {
  place_pin -pin_name $name -layer M5 -location [list [snap_to_track M5 $x] 0] -pin_size {0.024 0.4}
  set x [expr {$x + $south_pitch}]
}

# core side
# Everything else spreads evenly over the north edge, 2 um clear of the corners.
set north_pins [dict get $order N]
set north_pitch [expr {($die_width - 4.0) / [llength $north_pins]}]
set x [expr {2.0 + $north_pitch / 2}]
foreach name $north_pins {
  place_pin -pin_name $name -layer M5 -location [list [snap_to_track M5 $x] $die_height] -pin_size {0.024 0.4}
  set x [expr {$x + $north_pitch}]
}
