# Arrivals at the 40 capture flops, from the rx pins, for the capture report
# Each time is midway between early and late and counts from the arrival at
# the port itself, so the constraints' delays cancel out.

# report_arrival gives a line for each clock edge: "(rx_clk ^) r 1.0:2.0 f 1.1:2.1".
proc arrival_mid {pin tag transition} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  foreach line [split $text "\n"] {
    if {[string first "($tag) " $line] != 0} {
      continue
    }
    if {[regexp " $transition (\[-0-9.\]+):(\[-0-9.\]+)" $line -> early late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  error "capture arrivals: no arrival ($tag) $transition at [get_full_name $pin]"
}

# At the top, CAPTURE_INSTANCE names the partition and CAPTURE_PINS the
# port's pins (rx3 for rx3_clk and rx3_data).
set instance ""
if {[info exists ::env(CAPTURE_INSTANCE)] && $::env(CAPTURE_INSTANCE) ne ""} {
  set instance $::env(CAPTURE_INSTANCE)/
}
set pins rx
if {[info exists ::env(CAPTURE_PINS)] && $::env(CAPTURE_PINS) ne ""} {
  set pins $::env(CAPTURE_PINS)
}

set stream [open $::env(CAPTURE_ARRIVALS) w]
puts $stream "lane\tedge\tflop\tclock_ps\tdata_rise_ps\tdata_fall_ps"
set clock_port [get_ports ${pins}_clk]
foreach edge {rise fall} {
  set tag [expr {$edge eq "rise" ? "${pins}_clk ^" : "${pins}_clk v"}]
  set clock_transition [expr {$edge eq "rise" ? "r" : "f"}]
  set clock_start [arrival_mid $clock_port $tag $clock_transition]
  for {set lane 0} {$lane < 20} {incr lane} {
    set flops [get_cells -quiet "${instance}u_trace_rx/capture_${edge}\\\[$lane\\\]*"]
    if {[llength $flops] != 1} {
      error "capture arrivals: [llength $flops] flops for lane $lane on the $edge edge"
    }
    set flop [lindex $flops 0]
    set clock_pin [get_pins -of_objects $flop -filter "direction == input && is_clock"]
    set data_pin [get_pins -of_objects $flop -filter "name == D"]
    set lane_port [get_ports "${pins}_data\\\[$lane\\\]"]
    set clock [expr {[arrival_mid $clock_pin $tag $clock_transition] - $clock_start}]
    set data {}
    foreach transition {r f} {
      lappend data [expr {[arrival_mid $data_pin $tag $transition] - [arrival_mid $lane_port $tag $transition]}]
    }
    puts $stream [format "%d\t%s\t%s\t%.1f\t%.1f\t%.1f" $lane $edge [get_full_name $flop] $clock {*}$data]
  }
}
close $stream
