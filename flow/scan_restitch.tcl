# Scan chain order by clock-tree leaf, after the tree is built
# The chains are stitched by location after global placement, before the tree, so a hop between two
# neighbouring flops may join two leaves of the tree whose arrivals differ, and the shift path then
# needs hold buffers. Here each chain keeps its flops, its first flop (behind scan_in) and its last
# flop (before scan_out), and its interior is ordered again: the flops are grouped by the leaf net of
# the tree that clocks them (for a flop behind a clock gate, the leaf that clocks the gate), the
# groups run as a serpentine over bands of rows by their centres, and inside a group the flops of
# one clock gate stay together and each hop goes to the nearest flop left. Every hop stays QN to SI,
# as the chain report states. Buffers and inverters that served only a scan input of the old order
# are removed.
#
# In: $build_dir/scan_chains_placed.txt (from the stitch after global placement).
# Out: $build_dir/scan_chains.txt, the order of the layout.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_band [expr {round(6.48 * $dbu)}]
set gate_penalty [expr {4.0 * $dbu}]

proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Leaf of the tree and clock gate of one flop
proc restitch_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set driver [restitch_driver $net]
  if {$driver eq ""} {
    return [list [$net getName] ""]
  }
  set driver_inst [$driver getInst]
  if {[string match ICG* [[$driver_inst getMaster] getName]]} {
    set gate_net [[$driver_inst findITerm CLK] getNet]
    return [list [$gate_net getName] [$driver_inst getName]]
  }
  return [list [$net getName] ""]
}

proc restitch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_qn_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Removes a buffer chain that no longer drives anything, from the net up
proc restitch_prune {net} {
  set removed 0
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set driver [restitch_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV)} $master]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}

# Chains of the stitch
set placed_chains $build_dir/scan_chains_placed.txt
if {![file exists $placed_chains]} {
  error "scan restitch: $placed_chains is missing"
}
set chains {}
set handle [open $placed_chains]
while {[gets $handle line] >= 0} {
  if {[string match "chain *" $line]} {
    lappend chains [list [lrange $line 1 end] {}]
  } elseif {[string match "  *" $line]} {
    set last [lindex $chains end]
    lset chains end 1 [concat [lindex $last 1] [list [string trim $line]]]
  }
}
close $handle

set report [open $build_dir/scan_chains.txt w]
puts $report "# chain clock scan_in scan_out length, then the flops from scan_in to scan_out; every flop inverts (QN)"
puts $report "# ordered by clock-tree leaf after the tree (flow/scan_restitch.tcl)"
set pruned 0
foreach chain $chains {
  lassign $chain header names
  lassign $header clock scan_in scan_out length
  if {$length != [llength $names]} {
    error "scan restitch: chain $scan_out lists [llength $names] flops, not $length"
  }
  set flops [lmap name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "scan restitch: no flop $name"
    }
    set inst
  }]
  if {[llength $flops] < 4} {
    set ordered $flops
  } else {
    set first [lindex $flops 0]
    set last [lindex $flops end]
    set interior [lrange $flops 1 end-1]

    # Groups by leaf
    set groups [dict create]
    foreach inst $interior {
      lassign [restitch_leaf $inst] leaf gate
      dict lappend groups $leaf [list $inst $gate {*}[restitch_center $inst]]
    }
    set keyed {}
    dict for {leaf members} $groups {
      set sx 0
      set sy 0
      foreach member $members {
        set sx [expr {$sx + [lindex $member 2]}]
        set sy [expr {$sy + [lindex $member 3]}]
      }
      set cx [expr {$sx / [llength $members]}]
      set cy [expr {$sy / [llength $members]}]
      set band [expr {int($cy / $group_band)}]
      set along [expr {$band % 2 == 0 ? $cx : -$cx}]
      lappend keyed [list $band $along $leaf]
    }
    set group_order [lmap item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $item 2}]

    # Nearest flop next inside each group, a clock gate's flops together
    lassign [restitch_center $first] px py
    set pgate [lindex [restitch_leaf $first] 1]
    set ordered [list $first]
    foreach leaf $group_order {
      set left [dict get $groups $leaf]
      while {[llength $left] > 0} {
        set best -1
        set best_cost 0
        set index 0
        foreach member $left {
          lassign $member inst gate x y
          set cost [expr {abs($x - $px) + abs($y - $py)}]
          if {$gate ne $pgate} {
            set cost [expr {$cost + $gate_penalty}]
          }
          if {$best < 0 || $cost < $best_cost} {
            set best $index
            set best_cost $cost
          }
          incr index
        }
        lassign [lindex $left $best] inst pgate px py
        lappend ordered $inst
        set left [lreplace $left $best $best]
      }
    }
    lappend ordered $last

    # Links: the first flop keeps its scan input
    set old_nets {}
    set previous [lindex $ordered 0]
    foreach inst [lrange $ordered 1 end] {
      set si [$inst findITerm SI]
      set old [$si getNet]
      set new [restitch_qn_net $previous]
      if {$old ne $new} {
        if {$old ne "NULL"} {
          $si disconnect
          lappend old_nets $old
        }
        $si connect $new
      }
      set previous $inst
    }
    foreach net [lsort -unique $old_nets] {
      incr pruned [restitch_prune $net]
    }
  }

  puts $report "chain $clock $scan_in $scan_out [llength $ordered]"
  foreach inst $ordered {
    puts $report "  [$inst getName]"
  }
  puts "scan restitch: chain $scan_in -> $scan_out, $clock, [llength $ordered] flops"
}
close $report
puts "scan restitch: $pruned buffers of the old order removed"
