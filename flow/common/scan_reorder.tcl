# Scan chains reordered by clock leaf after the tree is built
#
# Chains are stitched by location after placement, before any clock tree,
# so neighbouring flops on different leaves are linked and every such link
# gets hold buffers. Once the tree exists we keep each chain's flops, its
# first and its last flop, and reorder the rest so that the flops of one
# leaf follow each other. The leaves keep the order in which the chain
# first met them, so the links stay short.

# Flops of the chain whose exit feeds the net, from first to last. Buffers
# that repair put on the links are passed over.
proc chain_flops {exit_net} {
  set flops {}
  set net $exit_net
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set net [[[$driver getInst] findITerm A] getNet]
      continue
    }
    if {![string match SDF* [$master getName]]} {
      break
    }
    set flop [$driver getInst]
    set flops [linsert $flops 0 $flop]
    set net [[$flop findITerm SI] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return $flops
}

# Buffers whose output no longer reaches anything are taken out, down to the
# net that fed them.
proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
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
}

# Chains that share a clock are reordered together: the leaves are dealt
# out whole, each to the chain that is shortest so far, in the order in
# which the chains first met them.
proc reorder_chains {exit_nets} {
  set chains {}
  set leaf_key [dict create]
  set leaf_flops [dict create]
  foreach exit_net $exit_nets {
    set flops [chain_flops $exit_net]
    set count [llength $flops]
    if {$count < 4} {
      error "scan reorder: a chain of $count flops ends at [$exit_net getName]"
    }
    lappend chains $flops
    for {set index 1} {$index < $count - 1} {incr index} {
      set flop [lindex $flops $index]
      set leaf [[[$flop findITerm CLK] getNet] getName]
      set position [expr {double($index) / $count}]
      if {![dict exists $leaf_key $leaf] || $position < [dict get $leaf_key $leaf]} {
        dict set leaf_key $leaf $position
      }
      dict lappend leaf_flops $leaf [list $position $flop]
    }
  }

  # leaves dealt out whole
  set chain_count [llength $chains]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set dealt($chain) {}
    set length($chain) 0
  }
  set leaves {}
  dict for {leaf key} $leaf_key {
    lappend leaves [list $key $leaf]
  }
  foreach item [lsort -real -index 0 $leaves] {
    set leaf [lindex $item 1]
    set shortest 0
    for {set chain 1} {$chain < $chain_count} {incr chain} {
      if {$length($chain) < $length($shortest)} {
        set shortest $chain
      }
    }
    foreach entry [lsort -real -index 0 [dict get $leaf_flops $leaf]] {
      lappend dealt($shortest) [lindex $entry 1]
    }
    incr length($shortest) [llength [dict get $leaf_flops $leaf]]
  }

  # relink every scan input but each chain's first
  set moved 0
  set crossings 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set flops [lindex $chains $chain]
    set ordered [concat [list [lindex $flops 0]] $dealt($chain) [list [lindex $flops end]]]
    for {set index 1} {$index < [llength $ordered]} {incr index} {
      set flop [lindex $ordered $index]
      set before [lindex $ordered [expr {$index - 1}]]
      set previous [[$before findITerm QN] getNet]
      set scan_in [$flop findITerm SI]
      set old [$scan_in getNet]
      if {[[$flop findITerm CLK] getNet] ne [[$before findITerm CLK] getNet]} {
        incr crossings
      }
      if {$old eq $previous} {
        continue
      }
      odb::dbITerm_disconnect $scan_in
      odb::dbITerm_connect $scan_in $previous
      remove_unloaded_buffers $old
      incr moved
    }
    puts [format "scan reorder: chain to %s, %d flops" [[lindex $exit_nets $chain] getName] [llength $ordered]]
  }
  puts [format "scan reorder: %d chains, %d leaves, %d links moved, %d links between leaves" \
    $chain_count [dict size $leaf_key] $moved $crossings]
}
