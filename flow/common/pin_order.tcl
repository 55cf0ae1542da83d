# Pin order files: edge headers (#S, #N, #W, #E) and one pin or bus a line

proc read_pin_order {file_name} {
  set block [ord::get_db_block]
  set order [dict create]
  set edge ""
  set stream [open $file_name]
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {[regexp {^#([SNWE])$} $line -> edge]} {
      dict set order $edge {}
      continue
    }
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {$edge eq ""} {
      error "pin order $file_name: $line comes before an edge header"
    }
    set names [bus_bits $block $line]
    if {[llength $names] == 0} {
      error "pin order $file_name: $line matches no port"
    }
    dict lappend order $edge {*}$names
  }
  close $stream
  return $order
}

# a port, or the bits of a bus by ascending index
proc bus_bits {block name} {
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  set names {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

# x of the nearest track of a vertical layer
proc snap_to_track {layer_name x} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [$grid getGridX]
  set origin [ord::dbu_to_microns [lindex $tracks 0]]
  set pitch [ord::dbu_to_microns [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
  return [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
}
