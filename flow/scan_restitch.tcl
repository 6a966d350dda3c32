# Scan chain order by clock-tree leaf, after the tree is built
# The chains are stitched by location after global placement, before the tree, so a hop between two
# neighbouring flops may join two leaves of the tree whose arrivals differ, and the shift path then
# needs hold buffers. Here each chain keeps its flops, its first flop (behind scan_in) and its last
# flop (before scan_out), so the lengths of the stitch hold, and its interior is ordered again. The
# flops are grouped by the leaf net of the tree that clocks them (for a flop behind a clock gate, the
# leaf that clocks the gate). The groups follow the stitch's serpentine, and inside a group the flops
# of one clock gate stay together and each hop goes to the nearest flop left. Every hop stays QN to
# SI, as the chain report states. Buffers and inverters that served only a scan input of the old
# order are removed.
#
# In: $build_dir/scan_chains_placed.txt (from the stitch after global placement).
# Out: $build_dir/scan_chains.txt, the order of the layout.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_penalty [expr {4.0 * $dbu}]
set longest_chain 1024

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

# Two clock buffers above a leaf, the nearer first
proc restitch_branches {leaf_net} {
  set branches {}
  set net [[ord::get_db_block] findNet $leaf_net]
  foreach level {0 1 2} {
    set driver [expr {$net eq "NULL" ? "" : [restitch_driver $net]}]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {$level > 0} {
      lappend branches [$inst getName]
    }
    set input [$inst findITerm A]
    set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  }
  while {[llength $branches] < 2} {
    lappend branches ""
  }
  return $branches
}

# Place in the stitch's order of the member nearest the centre of a group
proc restitch_place {members} {
  set sx 0
  set sy 0
  foreach member $members {
    incr sx [lindex $member 2]
    incr sy [lindex $member 3]
  }
  set cx [expr {$sx / [llength $members]}]
  set cy [expr {$sy / [llength $members]}]
  set nearest ""
  foreach member $members {
    set distance [expr {abs([lindex $member 2] - $cx) + abs([lindex $member 3] - $cy)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [lindex $member 4]
      set nearest_distance $distance
    }
  }
  return $nearest
}

proc restitch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc restitch_pin_center {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan restitch: no port $name"
  }
  return [restitch_center $bterm]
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
    if {![regexp {^(BUF|HB|INV)} $master] || [string match spare_* [$inst getName]]} {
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
set branch_cache [dict create]
set lengths [dict create]
set total_links 0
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

    # Groups by leaf, in the stitch's order
    # A hop between leaves that part high in the tree gets the derate of every buffer below the
    # parting on both sides, and most hold buffers on scan inputs sat on such hops. So the leaves
    # under one buffer two levels up are taken together, and under them the leaves of one parent
    # buffer. Each group takes the place in the stitch's serpentine of its member nearest its
    # centre, so it is visited once, where the serpentine passes through it.
    set groups [dict create]
    set position 1
    foreach inst $interior {
      lassign [restitch_leaf $inst] leaf gate
      dict lappend groups $leaf [list $inst $gate {*}[restitch_center $inst] $position]
      incr position
    }
    set parents [dict create]
    set grandparents [dict create]
    dict for {leaf members} $groups {
      if {![dict exists $branch_cache $leaf]} {
        dict set branch_cache $leaf [restitch_branches $leaf]
      }
      lassign [dict get $branch_cache $leaf] parent grandparent
      dict lappend parents $grandparent/$parent {*}$members
      dict lappend grandparents $grandparent {*}$members
    }
    set keyed {}
    dict for {leaf members} $groups {
      lassign [dict get $branch_cache $leaf] parent grandparent
      lappend keyed [list [restitch_place [dict get $grandparents $grandparent]] \
        [restitch_place [dict get $parents $grandparent/$parent]] [restitch_place $members] $leaf]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]]
    set group_order [lmap item $keyed {lindex $item 3}]

    # Nearest flop next inside each group, a clock gate's flops together
    lassign [restitch_center $first] px py
    set pgate [lindex [restitch_leaf $first] 1]
    set ordered [list $first]
    foreach group $group_order {
      set left [dict get $groups $group]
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
  dict lappend lengths $clock [llength $ordered]

  # Link length from pin to pin through the flops' centres
  set points [list [restitch_pin_center $scan_in]]
  foreach inst $ordered {
    lappend points [restitch_center $inst]
  }
  lappend points [restitch_pin_center $scan_out]
  set links 0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    incr links [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  }
  incr total_links $links
  puts [format "scan restitch: chain %s -> %s, %s, %d flops, %.0f um of links" $scan_in $scan_out $clock \
    [llength $ordered] [expr {double($links) / $dbu}]]
}
close $report
puts "scan restitch: $pruned buffers of the old order removed"
puts [format "scan restitch: %.0f um of links in all" [expr {double($total_links) / $dbu}]]

# Balance of each clock domain
dict for {clock counts} $lengths {
  set shortest [tcl::mathfunc::min {*}$counts]
  set longest [tcl::mathfunc::max {*}$counts]
  puts "scan restitch: [llength $counts] chains on $clock, $shortest to $longest flops"
  if {$longest - $shortest > 1 || $longest > $longest_chain} {
    error "scan restitch: chains on $clock hold $shortest to $longest flops, unbalanced or over $longest_chain"
  }
}
