# Scan chains stitched by location after global placement
#
# A chain's flops are taken in snake order, in rows of 10 um alternating in
# direction, so each link is a short wire. The order runs from the chain's
# scan input to its exit: straight across when the two lie apart, and down
# one half and back up the other when they sit together. Each chain then
# starts at the flop next to its input and ends at the flop next to its exit,
# so the scan ports meet their budgets in functional mode too. SDFH and SDFL
# have only QN, so every link inverts; the scan tests account for that.

# scan flops of one clock edge, by the timer's view of their clocks
proc scan_flops {clock edge} {
  set flops {}
  foreach cell [all_registers -${edge}_clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# centre of a port or of an instance pin, in um
proc bterm_point {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_point {inst_name pin_name} {
  set box [[[[ord::get_db_block] findInst $inst_name] findITerm $pin_name] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc flop_point {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc distance {point other} {
  lassign $point x y
  lassign $other u v
  expr {abs($x - $u) + abs($y - $v)}
}

# Rows from the north when downward, else from the south. The rows alternate
# so that the last one runs toward end_x.
proc snake_order {flops downward end_x} {
  set keyed {}
  set rows {}
  set last_sum 0.0
  set last_count 0
  foreach inst $flops {
    lassign [flop_point $inst] x y
    set row [expr {int($y / 10.0)}]
    if {$downward} {
      set row [expr {-$row}]
    }
    lappend keyed [list $row $x $inst]
    dict set rows $row 1
  }
  set rows [lsort -integer [dict keys $rows]]
  set last_row [lindex $rows end]
  foreach item $keyed {
    if {[lindex $item 0] == $last_row} {
      set last_sum [expr {$last_sum + [lindex $item 1]}]
      incr last_count
    }
  }
  set last_west [expr {$last_count > 0 && $end_x < $last_sum / $last_count}]

  set ordered_keys {}
  foreach item $keyed {
    lassign $item row x inst
    set west [expr {(([llength $rows] - 1 - [lsearch -sorted -integer $rows $row]) % 2 == 0) == $last_west}]
    lappend ordered_keys [list $row [expr {$west ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $ordered_keys]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Flops in order from the point start to the point end.
proc chain_order {flops start end} {
  set min_x 1e9
  set max_x -1e9
  set min_y 1e9
  set max_y -1e9
  foreach inst $flops {
    lassign [flop_point $inst] x y
    set min_x [expr {min($min_x, $x)}]
    set max_x [expr {max($max_x, $x)}]
    set min_y [expr {min($min_y, $y)}]
    set max_y [expr {max($max_y, $y)}]
  }
  lassign $start start_x start_y
  set downward [expr {$start_y > ($min_y + $max_y) / 2}]

  if {[distance $start $end] > 50.0} {
    return [snake_order $flops $downward [lindex $end 0]]
  }

  # Input and exit together: out along the half nearer them, back along the other.
  set middle_x [expr {($min_x + $max_x) / 2}]
  set near {}
  set far {}
  foreach inst $flops {
    if {([lindex [flop_point $inst] 0] < $middle_x) == ($start_x < $middle_x)} {
      lappend near $inst
    } else {
      lappend far $inst
    }
  }
  concat [snake_order $near $downward $middle_x] [snake_order $far [expr {!$downward}] $start_x]
}

# Deal flops in order into count chains of nearly equal length, so that
# every chain follows the whole order.
proc deal_chains {flops count} {
  for {set chain 0} {$chain < $count} {incr chain} {
    set dealt($chain) {}
  }
  set index 0
  foreach inst $flops {
    lappend dealt([expr {$index % $count}]) $inst
    incr index
  }
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chains $dealt($chain)
  }
  return $chains
}

# The flop nearest the point goes first.
proc with_first {flops point} {
  set best -1
  set best_distance 1e9
  for {set index 0} {$index < [llength $flops]} {incr index} {
    set gap [distance [flop_point [lindex $flops $index]] $point]
    if {$gap < $best_distance} {
      set best $index
      set best_distance $gap
    }
  }
  concat [list [lindex $flops $best]] [lreplace $flops $best $best]
}

# The flop nearest the point goes last. It must not be a synchronizer's first
# stage, whose crossing would then reach a port, nor drive a port itself.
proc with_last {flops point} {
  set best -1
  set best_distance 1e9
  for {set index 1} {$index < [llength $flops]} {incr index} {
    set inst [lindex $flops $index]
    set net [[$inst findITerm QN] getNet]
    if {[string match *stage1* [$inst getName]] || $net eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set gap [distance [flop_point $inst] $point]
    if {$gap < $best_distance} {
      set best $index
      set best_distance $gap
    }
  }
  if {$best < 0} {
    error "scan stitch: no flop can end the chain"
  }
  concat [lreplace $flops $best $best] [list [lindex $flops $best]]
}

# Buffers left between a scan input and the pin that it fed are taken out,
# since the chain's first flop now sits at the input.
proc unbuffered_net {net} {
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![$driver isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
  return $net
}

# One buffer at the first flop gives the link from the scan input the delay
# that its hold check needs, since the flop lies next to the pin.
proc link_flops {flops in_net} {
  set block [ord::get_db_block]
  set first [lindex $flops 0]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "[$first getName]_scan_in"]
  lassign [$first getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  odb::dbITerm_connect [$buffer findITerm A] $in_net
  set previous [odb::dbNet_create $block "[$first getName]_scan_link"]
  odb::dbITerm_connect [$buffer findITerm Y] $previous

  foreach inst $flops {
    odb::dbITerm_connect [$inst findITerm SI] $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      odb::dbITerm_connect [$inst findITerm QN] $previous
    }
  }
  return $previous
}

# A chain, in order, from the net of its scan input to an output port.
proc stitch_chain {flops in_net out_port} {
  set block [ord::get_db_block]
  set last [link_flops $flops $in_net]

  # The port was tied low in the RTL; its tie cell goes with it.
  set bterm [$block findBTerm $out_port]
  set tied [$bterm getNet]
  $bterm connect $last
  if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
    foreach iterm [$tied getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $tied
  }
  puts "scan stitch: $out_port [llength $flops] flops"
}

# A chain, in order, cut into the net from a scan input to a block's pin.
proc stitch_ahead_of {flops inst_name pin_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set in_net [$iterm getNet]
  $iterm disconnect
  odb::dbITerm_connect $iterm [link_flops $flops [unbuffered_net $in_net]]
  puts "scan stitch: $inst_name/$pin_name [llength $flops] flops ahead"
}
