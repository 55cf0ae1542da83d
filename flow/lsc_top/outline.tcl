# Top outline from the partition's abstract

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source $::env(FLOW_ROOT)/flow/lsc_top/geometry.tcl

puts [format "outline: partition %.3f x %.3f um, die %.3f x %.3f um" $partition_width $partition_height $die_width $die_height]
set stream [open $::env(OUTLINE_FILE) w]
puts $stream [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $stream [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $edge_x $edge_y [expr {$die_width - $edge_x}] [expr {$die_height - $edge_y}]]
close $stream
