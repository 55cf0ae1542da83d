# Capture tree and lane delays, built by hand inside the capture fence

set block [ord::get_db_block]
set db [ord::get_db]

# One buffer type serves the root, the leaves and both cells of each lane, so
# data and clock delays scale alike from corner to corner.
set root_master [$db findMaster BUFx6f_ASAP7_75t_L]
set leaf_master [$db findMaster BUFx6f_ASAP7_75t_L]
set branch_master [$db findMaster BUFx6f_ASAP7_75t_L]
set row_height 0.27

# fence and flops
set region [$block findRegion capture]
set group [$block findGroup capture]
if {$region eq "NULL" || $group eq "NULL"} {
  error "capture tree: no capture fence"
}
set fence [lindex [$region getBoundaries] 0]
set fence_bottom [ord::dbu_to_microns [$fence yMin]]
set fence_top [ord::dbu_to_microns [$fence yMax]]

set rise_flops {}
set fall_flops {}
foreach inst [$group getInsts] {
  if {[string match *capture_rise* [$inst getName]]} {
    lappend rise_flops $inst
  } elseif {[string match *capture_fall* [$inst getName]]} {
    lappend fall_flops $inst
  }
}
if {[llength $rise_flops] != 20 || [llength $fall_flops] != 20} {
  error "capture tree: found [llength $rise_flops] rising and [llength $fall_flops] falling capture flops, expected 20 each"
}

proc pin_x {bterm} {
  set box [$bterm getBBox]
  ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc centre_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set y [expr {$y + [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

# A new cell, centred on x and with its lower edge at y, inside the fence
# unless told otherwise.
proc place_cell {master name x y {fenced 1}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set width [ord::dbu_to_microns [$master getWidth]]
  $inst setLocation [ord::microns_to_dbu [expr {$x - $width / 2}]] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  if {$fenced} {
    [$block findGroup capture] addInst $inst
  }
  return $inst
}

# root at the pin, and the branch for the rest of the rx domain
set clock_pin [$block findBTerm rx_clk]
set pin_net [$clock_pin getNet]
set clock_x [pin_x $clock_pin]
set rx_sinks [$pin_net getITerms]

set root [place_cell $root_master capture_root_buffer $clock_x $fence_bottom]
odb::dbITerm_connect [$root findITerm A] $pin_net
set root_net [odb::dbNet_create $block capture_clock_root]
$root_net setSigType CLOCK
odb::dbITerm_connect [$root findITerm Y] $root_net

# The branch buffer stands just above the fence, so the tree builder's cells
# below it stay out of the exclusive region.
set branch [place_cell $branch_master rx_branch_buffer $clock_x [expr {$fence_top + $row_height}] 0]
odb::dbITerm_connect [$branch findITerm A] $root_net
set branch_net [odb::dbNet_create $block rx_clock_branch]
$branch_net setSigType CLOCK
odb::dbITerm_connect [$branch findITerm Y] $branch_net

# leaves
set leaf_nets {}
foreach {edge flops} [list rise $rise_flops fall $fall_flops] {
  lassign [centre_of $flops] x y
  set leaf [place_cell $leaf_master capture_leaf_$edge $x [expr {floor(($y - $fence_bottom) / $row_height) * $row_height + $fence_bottom}]]
  odb::dbITerm_connect [$leaf findITerm A] $root_net
  set leaf_net [odb::dbNet_create $block capture_clock_$edge]
  $leaf_net setSigType CLOCK
  odb::dbITerm_connect [$leaf findITerm Y] $leaf_net
  lappend leaf_nets $leaf_net
  foreach inst $flops {
    set clock_term [$inst findITerm CLK]
    odb::dbITerm_disconnect $clock_term
    odb::dbITerm_connect $clock_term $leaf_net
  }
}

# every other rx_clk sink onto the branch
foreach term $rx_sinks {
  set inst [$term getInst]
  if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getName] eq "capture"} {
    continue
  }
  odb::dbITerm_disconnect $term
  odb::dbITerm_connect $term $branch_net
}

# lanes
# Each lane gets an input buffer at its pin, like the root, and a delay
# beside its two flops, like a leaf. The input buffer that placement put on
# the lane goes.
set lane_cells {}
set lane_nets {}
for {set lane 0} {$lane < 20} {incr lane} {
  set lane_pin [$block findBTerm "rx_data\[$lane\]"]
  set lane_net [$lane_pin getNet]
  set loads {}
  foreach term [$lane_net getITerms] {
    set inst [$term getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set buffered [[$inst findITerm Y] getNet]
      foreach load [$buffered getITerms] {
        if {[$load getInst] ne $inst} {
          lappend loads $load
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $buffered
    } else {
      lappend loads $term
    }
  }
  set lane_flops [lmap load $loads {$load getInst}]
  if {[llength $lane_flops] != 2} {
    error "capture tree: rx_data\[$lane\] reaches [llength $lane_flops] cells, expected its two capture flops"
  }

  set input [place_cell $root_master capture_lane_buffer_$lane [pin_x $lane_pin] $fence_bottom]
  odb::dbITerm_connect [$input findITerm A] $lane_net
  set middle_net [odb::dbNet_create $block capture_lane_input_$lane]
  odb::dbITerm_connect [$input findITerm Y] $middle_net

  lassign [centre_of $lane_flops] x y
  set delay [place_cell $leaf_master capture_lane_delay_$lane $x [expr {floor(($y - $fence_bottom) / $row_height) * $row_height + $fence_bottom}]]
  odb::dbITerm_connect [$delay findITerm A] $middle_net
  set flop_net [odb::dbNet_create $block capture_lane_$lane]
  odb::dbITerm_connect [$delay findITerm Y] $flop_net
  foreach load $loads {
    odb::dbITerm_disconnect $load
    odb::dbITerm_connect $load $flop_net
  }
  lappend lane_cells $input $delay
  lappend lane_nets $lane_net $middle_net $flop_net
}

# legal places, then held
detailed_placement
set tree_cells [concat [list $root $branch] [$block findInst capture_leaf_rise] [$block findInst capture_leaf_fall] $lane_cells]
foreach inst [concat $tree_cells $rise_flops $fall_flops] {
  $inst setPlacementStatus FIRM
}

# Repair must leave the tree and the lanes as they are built.
foreach inst $tree_cells {
  set_dont_touch [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
}
foreach net [concat [list $pin_net $root_net] $leaf_nets $lane_nets] {
  set_dont_touch [get_nets [string map {[ \\[ ] \\]} [$net getName]]]
}

puts [format "capture tree: root at x %.2f, %d rx_clk sinks on the branch, 20 lanes" $clock_x [llength [$branch_net getITerms]]]
