# clk_core arrivals at SS, from a pin and over the hierarchy

# rising arrival of clk_core at a pin, midway between early and late, at SS
proc clock_arrival_at {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  set at [string first "(clk_core ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + 15}] end] %f:%f early late] != 2} {
    error "no clk_core arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# clk_core insertion over every sink across the hierarchy
# A partition's sinks count at its pin's arrival plus its own mean insertion.
proc clock_insertion_mean {} {
  set top_sinks [llength [all_registers -rise_clock clk_core -edge_triggered -clock_pins]]
  set total [expr {$top_sinks * [mean_clock_arrival clk_core slow]}]
  set count $top_sinks
  foreach pin [get_pins u_port*/clk_core] {
    set total [expr {$total + $::env(PORT_CLOCK_SINKS) * ([clock_arrival_at $pin] + $::env(PORT_CLOCK_INSERTION_PS))}]
    incr count $::env(PORT_CLOCK_SINKS)
  }
  expr {$total / $count}
}
