# Top outline from the partition's abstract and the top's netlist
# Standard cells (flops as their scan twins), SRAMs and partitions fill 62%
# of the core. The partition row and the SRAM row are fixed by the
# partition and the macros, so the distribution strip, where the first
# placement crowded the top's cells most, takes the height that they need.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(OUTLINE_NETLIST)
link_design $::env(DESIGN_NAME)

# Start from the plan's strips, not from an earlier outline.
unset -nocomplain ::env(TOP_STRIP_ROWS) ::env(TOP_NORTH_ROWS)
source $::env(FLOW_ROOT)/flow/lsc_top/geometry.tcl

# area
set db [ord::get_db]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} [$master getName] -> edge size suffix]} {
    set master [$db findMaster SDF${edge}x${size}_$suffix]
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# strips
set core_width [expr {$die_width - 2 * $edge_x}]
set core_height [expr {$die_height - 2 * $edge_y}]
set extra_rows [expr {max(0, int(ceil(($area / $::env(TOP_UTILIZATION) / $core_width - $core_height) / $row_height)))}]
set strip_rows [expr {int(round($strip_height / $row_height)) + $extra_rows}]
set north_rows [expr {int(round($north_height / $row_height))}]
set die_height [expr {$die_height + $extra_rows * $row_height}]

puts [format "outline: partition %.3f x %.3f um, area %.0f um2, strips %.2f and %.2f um, die %.3f x %.3f um" \
  $partition_width $partition_height $area [expr {$strip_rows * $row_height}] [expr {$north_rows * $row_height}] $die_width $die_height]
set stream [open $::env(OUTLINE_FILE) w]
puts $stream [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $stream [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $edge_x $edge_y [expr {$die_width - $edge_x}] [expr {$die_height - $edge_y}]]
puts $stream "export TOP_STRIP_ROWS = $strip_rows"
puts $stream "export TOP_NORTH_ROWS = $north_rows"
close $stream
