# Partition outline from the netlist, with every flop counted as its scan twin

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_verilog $::env(OUTLINE_NETLIST)
link_design $::env(DESIGN_NAME)

# cell area
set db [ord::get_db]
set cell_area 0.0
set flops 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([123])_(ASAP7_75t_\w+)$} [$master getName] -> edge size suffix]} {
    set master [$db findMaster SDF${edge}x${size}_$suffix]
    incr flops
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# outline
# The core keeps 1.08 um (20 sites, 4 rows) clear of the die edge for the pins.
set margin 1.08
set row_height 0.27
set die_width $::env(PARTITION_WIDTH)
set core_width [expr {$die_width - 2 * $margin}]
set rows [expr {int(ceil($cell_area / $::env(PARTITION_UTILIZATION) / $core_width / $row_height))}]
set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "outline: %d instances, %d flops, cell area %.1f um2 with scan, die %.3f x %.3f um" \
  [llength [[ord::get_db_block] getInsts]] $flops $cell_area $die_width $die_height]

set stream [open $::env(OUTLINE_FILE) w]
puts $stream [format "export DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts $stream [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
puts $stream [format "export OUTLINE_CELL_AREA = %.1f" $cell_area]
close $stream
