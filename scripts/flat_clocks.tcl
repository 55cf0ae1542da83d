# Clock sinks and capture arrivals of a flat timing session, in func

# clock sinks
# Each sink is a register clock pin at its rising-edge arrival, midway
# between early and late. Macros and clock gates are listed as such, since
# their trees are built to lead the registers.
proc rise_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set at [string first "($clock ^) r " $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length "($clock ^) r "]}] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

set macro_clock_pins {}
foreach master $::env(FLAT_MACROS) {
  foreach cell [get_cells -quiet -hierarchical -filter "ref_name == $master"] {
    lappend macro_clock_pins {*}[get_pins -of_objects $cell -filter "direction == input && is_clock"]
  }
}

set sinks [open $out/clock_sinks.tsv w]
puts $sinks "clock\tlevel\tkind\tpin\tarrival_ps"
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  foreach pin [concat [all_registers -clock $clock -edge_triggered -clock_pins] $macro_clock_pins] {
    set arrival [rise_arrival $pin $clock]
    if {$arrival eq ""} {
      continue
    }
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set level top
    foreach partition $partition_names {
      if {[string first "$partition/" $name] == 0} {
        set level $partition
        break
      }
    }
    if {[get_property $cell ref_name] in $::env(FLAT_MACROS)} {
      set kind macro
    } elseif {1 in [lmap output [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $output}]} {
      set kind clock_source
    } elseif {[string match "*u_csr_clock?divided*" $name]} {
      # The clk_csr divider's output reaches the clock only through the
      # bypass mux, where clk_csr is defined, so the timer sees no clock on it.
      set kind clock_source
    } elseif {[string match "*/u_trace_rx/capture_*" $name]} {
      set kind capture
    } else {
      set kind register
    }
    puts $sinks [format "%s\t%s\t%s\t%s\t%.1f" $clock $level $kind $name $arrival]
  }
}
close $sinks

# the timer's own skew
report_clock_skew -digits 1 > $out/clock_skew.rpt
report_clock_latency -digits 1 > $out/clock_latency.rpt

# capture arrivals of each port, from the top's pins
foreach name $partition_names {
  regexp {(\d+)$} $name -> port
  set ::env(CAPTURE_INSTANCE) $name
  set ::env(CAPTURE_PINS) rx$port
  set ::env(CAPTURE_ARRIVALS) $out/capture_$name.tsv
  source $::env(FLAT_ROOT)/scripts/capture_arrivals.tcl
}
