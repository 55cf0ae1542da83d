# Capture fence: the 40 capture flops in an exclusive region right above the rx pins

set block [ord::get_db_block]
set row_height 0.27

# lanes and their clock
set left 1e9
set right -1e9
foreach bterm [$block getBTerms] {
  if {![string match rx_data* [$bterm getName]] && [$bterm getName] ne "rx_clk"} {
    continue
  }
  set box [$bterm getBBox]
  set left [expr {min($left, [ord::dbu_to_microns [$box xMin]])}]
  set right [expr {max($right, [ord::dbu_to_microns [$box xMax]])}]
}

# capture flops
set flops {}
set flop_area 0.0
foreach cell [get_cells u_trace_rx/capture_*] {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master isSequential]} {
    lappend flops $inst
    set flop_area [expr {$flop_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
if {[llength $flops] != 40} {
  error "capture fence: found [llength $flops] capture flops, expected 40"
}

# region
# The flops fill about a third of the fence, which leaves room for the
# lane delays and the capture tree's leaf buffers that join them later.
set core [$block getCoreArea]
set site_width 0.054
set left [expr {floor(($left - 1.0) / $site_width) * $site_width}]
set right [expr {ceil(($right + 1.0) / $site_width) * $site_width}]
set rows [expr {int(ceil($flop_area / 0.35 / ($right - $left) / $row_height))}]
set bottom [ord::dbu_to_microns [$core yMin]]
set top [expr {$bottom + $rows * $row_height}]

set region [odb::dbRegion_create $block capture]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
  [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
set group [odb::dbGroup_create $region capture]
foreach inst $flops {
  $group addInst $inst
}
puts [format "capture fence: %d flops in %.2f x %.2f um at x %.2f" [llength $flops] [expr {$right - $left}] [expr {$top - $bottom}] $left]
