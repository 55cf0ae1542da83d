# Trace port buffers
# Every rx lane, rx clock and stop pin gets one buffer of one cell, in one
# row between the die edge and the partition row, straight above its pin.
# The lanes and their clock then stay matched in cell, orientation and wire
# length, and the capture sees the same delay on both. Placement's own port
# buffers on these pins go first.

source $::env(FLOW_ROOT)/flow/lsc_top/geometry.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster BUFx6f_ASAP7_75t_L]
set tap_master $::env(TAP_CELL_NAME)

# placement's port buffers out
set trace_ports [get_ports {rx*_data* rx*_clk rx*_stop*}]
set removed {}
foreach port $trace_ports {
  foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $port]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_buffer]} {
      lappend removed [get_full_name $cell]
    }
  }
}
if {[llength $removed] > 0} {
  remove_buffers [lsort -unique $removed]
}
puts "port buffers: [llength [lsort -unique $removed]] of placement's removed"

# buffer row
# The second of the four rows under the partitions. Its segments all share
# one orientation.
set row_y [expr {$::edge_y + $::row_height}]
set row_dbu [ord::microns_to_dbu $row_y]
set buffer_rows {}
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $row_dbu} {
    lappend buffer_rows $row
  }
}
if {[llength $buffer_rows] == 0} {
  error "port buffers: no row at y = $row_y um"
}
set buffer_width [$buffer_master getWidth]

proc row_under {rows left right} {
  foreach row $rows {
    set box [$row getBBox]
    if {$left >= [$box xMin] && $right <= [$box xMax]} {
      return $row
    }
  }
  error "port buffers: no row segment from $left to $right at the buffer row"
}

# one buffer a pin
set placed {}
foreach port $trace_ports {
  set name [get_full_name $port]
  set term [$block findBTerm $name]
  set port_net [$term getNet]
  set loads [$port_net getITerms]
  if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] getMaster] ne [$db findMaster lsc_port]} {
    error "port buffers: $name does not run to one partition pin"
  }
  set partition_pin [lindex $loads 0]

  set base [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$base]
  set inner_net [odb::dbNet_create $block ${base}_partition]
  odb::dbITerm_disconnect $partition_pin
  odb::dbITerm_connect $partition_pin $inner_net
  if {[$term getIoType] eq "INPUT"} {
    odb::dbITerm_connect [$buffer findITerm A] $port_net
    odb::dbITerm_connect [$buffer findITerm Y] $inner_net
  } else {
    odb::dbITerm_connect [$buffer findITerm A] $inner_net
    odb::dbITerm_connect [$buffer findITerm Y] $port_net
  }

  set pin_box [$term getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set row [row_under $buffer_rows [expr {$pin_x - $buffer_width}] [expr {$pin_x + $buffer_width}]]
  set row_x [lindex [$row getOrigin] 0]
  set site [$row getSpacing]
  set x [expr {$row_x + int(round(double($pin_x - $buffer_width / 2 - $row_x) / $site)) * $site}]
  $buffer setOrient [$row getOrient]
  $buffer setLocation $x $row_dbu
  $buffer setPlacementStatus FIRM
  lappend placed $buffer
  set_dont_touch [get_cells port_buffer_$base]
  set_dont_touch [get_nets [list $name ${base}_partition]]
}
global_connect
puts [format "port buffers: %d placed at y = %.2f um" [llength $placed] $row_y]

# taps in the way
# A tap under a buffer moves to the nearest free gap along its row, which
# keeps it well inside the kit's 30 um from every cell.
set buffer_boxes {}
foreach buffer $placed {
  set box [$buffer getBBox]
  lappend buffer_boxes [list [$box xMin] [$box xMax]]
}
set buffer_boxes [lsort -integer -index 0 $buffer_boxes]
proc overlaps_buffer {left right boxes} {
  foreach box $boxes {
    if {$left < [lindex $box 1] && $right > [lindex $box 0]} {
      return 1
    }
  }
  return 0
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_master} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] != $row_dbu} {
    continue
  }
  set width [expr {[$box xMax] - [$box xMin]}]
  if {![overlaps_buffer [$box xMin] [$box xMax] $buffer_boxes]} {
    continue
  }
  set found 0
  set site [[lindex $buffer_rows 0] getSpacing]
  for {set step 1} {$step < 60 && !$found} {incr step} {
    foreach direction {-1 1} {
      set left [expr {[$box xMin] + $direction * $step * $site}]
      if {![overlaps_buffer $left [expr {$left + $width}] $buffer_boxes]} {
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus $status
        set found 1
        break
      }
    }
  }
  if {!$found} {
    error "port buffers: no room for tap [$inst getName]"
  }
  incr moved
}
puts "port buffers: $moved taps moved aside"
