# Arrivals and slacks at the 40 capture flops, from the rx pins, for the
# capture report
# Each time is midway between early and late and counts from the arrival at
# the port itself, so the constraints' delays cancel out. Each slack is the
# worst of all paths into the flop's data pin, from either edge.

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

# Cells of a fanin cone outside the partition, as NAME:MASTER, and the
# cone's start points. At the top these are the port buffers, if any. A net
# stands for its driver, and its loads are no start points.
proc fanin_outside {sink instance {net 0}} {
  set cells {}
  foreach cell [get_fanin -to $sink -flat -only_cells] {
    set name [get_full_name $cell]
    if {$instance ne "" && $name ne "" && [string first $instance $name] != 0} {
      lappend cells $name:[get_property $cell ref_name]
    }
  }
  set loads {}
  if {$net} {
    set loads [lmap pin [get_pins -of_objects $sink] {get_full_name $pin}]
  }
  set starts {}
  foreach start [get_fanin -to $sink -flat -startpoints_only] {
    if {[get_full_name $start] ni $loads} {
      lappend starts [get_full_name $start]
    }
  }
  return [list [expr {[llength $cells] ? [join [lsort $cells] ,] : "-"}] [join [lsort $starts] ,]]
}

proc slack_of {pin property} {
  set slack [get_property $pin $property]
  if {$slack eq "" || ![string is double $slack] || abs($slack) > 1e20} {
    return "unconstrained"
  }
  return [format %.1f $slack]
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
puts $stream [join {lane edge flop clock_ps data_rise_ps data_fall_ps setup_slack_ps hold_slack_ps
  lane_cells lane_starts clock_cells clock_starts} "\t"]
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
    set row [list $lane $edge [get_full_name $flop] [format %.1f $clock] {*}[lmap value $data {format %.1f $value}]]
    lappend row [slack_of $data_pin slack_max] [slack_of $data_pin slack_min]
    # A clock pin is a start point itself, so the clock's cone is walked
    # back from the net that drives it.
    lappend row {*}[fanin_outside $data_pin $instance] {*}[fanin_outside [get_nets -of_objects $clock_pin] $instance 1]
    puts $stream [join $row "\t"]
  }
}
close $stream
