# Scan chains stitched by location after global placement
#
# A chain's flops are taken in snake order over the die, in rows of 10 um
# from the south edge, alternating in direction, so each link is a short
# wire. Starting at the north edge, next to the scan pins, left the ports'
# first links too short for hold and made the top's longest link longer. SDFH and SDFL have
# only QN, so every link inverts; the scan tests account for that.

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

proc snake_order {flops} {
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / 10.0)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Split flops into count chains of nearly equal length, in order.
proc split_chains {flops count} {
  set chains {}
  set total [llength $flops]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [lrange $flops $first $last]
  }
  return $chains
}

# The last flop must not be a synchronizer's first stage, whose crossing
# would then reach a port, nor drive a port itself.
proc fit_chain_end {flops} {
  for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $flops $index]
    set net [[$inst findITerm QN] getNet]
    if {![string match *stage1* [$inst getName]] && $net ne "NULL" && [llength [$net getBTerms]] == 0} {
      return [concat [lreplace $flops $index $index] [list $inst]]
    }
  }
  error "scan stitch: no flop can end the chain"
}

# Link flops from the net into the first SI; the last QN's net is returned.
proc link_flops {flops in_net} {
  set block [ord::get_db_block]
  set previous $in_net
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

# A chain from the net into its first SI to an output port.
proc stitch_chain {flops in_net out_port} {
  set block [ord::get_db_block]
  set flops [fit_chain_end $flops]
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

# A chain cut into the net that feeds a block's scan input, ahead of the block.
proc stitch_ahead_of {flops inst_name pin_name} {
  set iterm [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set in_net [$iterm getNet]
  set flops [fit_chain_end $flops]
  $iterm disconnect
  odb::dbITerm_connect $iterm [link_flops $flops $in_net]
  puts "scan stitch: $inst_name/$pin_name [llength $flops] flops ahead"
}
