# Scan chain stitching by location
# scan_chains gives each clock domain its bits of scan_in and scan_out and the number of bands in each
# chain's serpentine. Flops join the domain of the clock port that their clock pin traces back to,
# through buffers, inverters and clock gates. The domain's flops are cut into stripes of equal count
# along the edge that holds its scan pins, one stripe a chain in the order of the pins. Each stripe
# runs out from that edge and back over an even number of bands, so a chain starts beside its
# scan_in pin and ends beside its scan_out pin. Spare flops (spare_*) stay off every chain.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set longest_chain 1024

proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input ""
    foreach pin {CLK A} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[string match SDF* [$master getName]] && [$master findMTerm SE] ne "NULL"}]
}

# Flops by clock domain
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set root [expr {$clock_net eq "NULL" ? "" : [clock_root $clock_net]}]
  dict lappend domain_flops $root $inst
}
foreach root [dict keys $domain_flops] {
  puts "scan stitch: [llength [dict get $domain_flops $root]] flops clocked from '$root'"
}

# Synchronizer first stages
# The synchronizer wrapper names its first stage meta_q. Besides, a flop whose D comes, through
# buffers at most, from an asynchronous input or from a flop of another clock domain is a first
# stage. It may sit inside a chain but never last, where scan_out would carry its unsettled value to
# the next level.
proc data_source {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [net_driver_inst $net]
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match SDF* $master]} {
      return [list flop $driver]
    }
    if {![regexp {^(BUF|HB|INV)} $master] || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

set first_stages [dict create]
dict for {root flops} $domain_flops {
  foreach inst $flops {
    if {[string match $first_stage_pattern [$inst getName]]} {
      dict set first_stages [$inst getName] 1
    }
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL"} {
      continue
    }
    lassign [data_source $d_net] kind source
    if {$kind eq "port" && [lsearch -exact $asynchronous_inputs $source] >= 0} {
      dict set first_stages [$inst getName] 1
    }
    if {$kind eq "flop" && [clock_root [[$source findITerm CLK] getNet]] ne $root} {
      dict set first_stages [$inst getName] 1
    }
  }
}
puts "scan stitch: [dict size $first_stages] synchronizer first stages"

set scan_en_net [port_net scan_en]
set die [$block getDieArea]
set stitched [dict create]
set total_links 0

foreach domain $scan_chains {
  lassign $domain clock first last bands
  if {![dict exists $domain_flops $clock]} {
    error "scan stitch: no flop is clocked from $clock"
  }
  if {$bands < 2 || $bands % 2} {
    error "scan stitch: chains on $clock need an even number of bands, not $bands"
  }
  set flops [dict get $domain_flops $clock]
  set chain_count [expr {$last - $first + 1}]
  set longest [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
  if {$longest > $longest_chain} {
    error "scan stitch: [llength $flops] flops on $clock make chains of $longest over $chain_count chains, more than $longest_chain"
  }

  # Edge of the domain's scan pins
  # Chains take the stripes in the order of their scan_in pins along that edge.
  set edges {}
  set pins {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    set scan_in [format {scan_in[%d]} $bit]
    set bterm [$block findBTerm $scan_in]
    if {$bterm eq "NULL"} {
      error "scan stitch: no port $scan_in"
    }
    lassign [box_center [$bterm getBBox]] x y
    set distances [list left [expr {$x - [$die xMin]}] right [expr {[$die xMax] - $x}] \
      bottom [expr {$y - [$die yMin]}] top [expr {[$die yMax] - $y}]]
    lappend edges [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    lappend pins [list $bit [expr {[lindex $edges end] in {left right} ? $y : $x}]]
  }
  if {[llength [lsort -unique $edges]] != 1} {
    error "scan stitch: the scan_in pins of $clock stand on the edges [lsort -unique $edges]"
  }
  set edge [lindex $edges 0]
  set chain_bits [lmap pin [lsort -integer -index 1 $pins] {lindex $pin 0}]

  # Flops by place along the edge and distance from it
  set keyed {}
  foreach inst $flops {
    lassign [box_center [$inst getBBox]] x y
    switch $edge {
      left {lappend keyed [list $y [expr {$x - [$die xMin]}] $inst]}
      right {lappend keyed [list $y [expr {[$die xMax] - $x}] $inst]}
      bottom {lappend keyed [list $x [expr {$y - [$die yMin]}] $inst]}
      top {lappend keyed [list $x [expr {[$die yMax] - $y}] $inst]}
    }
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]

  # Stripes of equal count, each a serpentine out from the edge and back
  set base [expr {[llength $keyed] / $chain_count}]
  set extra [expr {[llength $keyed] % $chain_count}]
  set start 0
  set index 0
  foreach bit $chain_bits {
    set size [expr {$base + ($index < $extra ? 1 : 0)}]
    set stripe [lrange $keyed $start [expr {$start + $size - 1}]]
    incr start $size
    incr index
    set ordered {}
    for {set band 0} {$band < $bands} {incr band} {
      set members [lsort -integer -index 1 [lrange $stripe [expr {$band * $size / $bands}] [expr {($band + 1) * $size / $bands - 1}]]]
      if {$band % 2} {
        set members [lreverse $members]
      }
      lappend ordered {*}[lmap member $members {lindex $member 2}]
    }

    # A first stage never ends the chain
    set tail [expr {[llength $ordered] - 1}]
    while {$tail >= 0 && [dict exists $first_stages [[lindex $ordered $tail] getName]]} {
      incr tail -1
    }
    if {$tail < 0} {
      error "scan stitch: chain $bit on $clock holds only synchronizer first stages"
    }
    if {$tail != [llength $ordered] - 1} {
      set moved [lindex $ordered $tail]
      set ordered [linsert [lreplace $ordered $tail $tail] end $moved]
    }
    dict set stitched $bit [list $clock $ordered]
  }
}

# Links and scan ports
set report [open $build_dir/scan_chains_placed.txt w]
puts $report "# chain clock scan_in scan_out length, then the flops from scan_in to scan_out; every flop inverts (QN)"
foreach bit [lsort -integer [dict keys $stitched]] {
  lassign [dict get $stitched $bit] clock ordered
  set scan_in [format {scan_in[%d]} $bit]
  set scan_out [format {scan_out[%d]} $bit]

  set previous_net [port_net $scan_in]
  lassign [box_center [[$block findBTerm $scan_in] getBBox]] px py
  set links 0
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous_net
    [$inst findITerm SE] connect $scan_en_net
    set previous_net [output_net $inst]
    lassign [box_center [$inst getBBox]] x y
    if {$links == 0} {
      set in_length [expr {abs($x - $px) + abs($y - $py)}]
    }
    incr links [expr {abs($x - $px) + abs($y - $py)}]
    set px $x
    set py $y
  }

  # The netlist ties scan_out low until now: the port moves to the last QN and the tie cell goes.
  set scan_out_bterm [$block findBTerm $scan_out]
  if {$scan_out_bterm eq "NULL"} {
    error "scan stitch: no port $scan_out"
  }
  set tied_net [$scan_out_bterm getNet]
  if {$tied_net ne "NULL"} {
    $scan_out_bterm disconnect
  }
  $scan_out_bterm connect $previous_net
  if {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0} {
    set tie [net_driver_inst $tied_net]
    if {$tie ne "" && [llength [$tied_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
    }
    if {[llength [$tied_net getITerms]] == 0} {
      odb::dbNet_destroy $tied_net
    }
  }
  lassign [box_center [$scan_out_bterm getBBox]] x y
  set out_length [expr {abs($x - $px) + abs($y - $py)}]
  incr links $out_length
  incr total_links $links

  puts $report "chain $clock $scan_in $scan_out [llength $ordered]"
  foreach inst $ordered {
    puts $report "  [$inst getName]"
  }
  puts [format "scan stitch: chain %s -> %s, %s, %d flops, %.1f um from scan_in to the first, %.1f um from the last to scan_out, %.0f um of links" \
    $scan_in $scan_out $clock [llength $ordered] [expr {double($in_length) / $dbu}] [expr {double($out_length) / $dbu}] \
    [expr {double($links) / $dbu}]]
}
close $report
puts [format "scan stitch: %.0f um of links in all" [expr {double($total_links) / $dbu}]]

# Clock gate test enables
# Synthesis ties the test enable of the clock gates that it infers low. In shift mode these gates
# must pass the clock, so the tied enables move to scan_en.
set gates_joined 0
foreach inst [$block getInsts] {
  set test_enable [$inst findITerm SE]
  if {![string match ICG* [[$inst getMaster] getName]] || $test_enable eq "NULL"} {
    continue
  }
  set tied_net [$test_enable getNet]
  set tie [expr {$tied_net eq "NULL" ? "" : [net_driver_inst $tied_net]}]
  if {$tied_net ne "NULL" && ($tie eq "" || ![string match TIELO* [[$tie getMaster] getName]])} {
    continue
  }
  $test_enable connect $scan_en_net
  incr gates_joined
  if {$tie ne "" && [llength [$tied_net getITerms]] == 1 && [llength [$tied_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tied_net
  }
}
puts "scan stitch: $gates_joined clock gate test enables joined to scan_en"

# Every scan flop on a chain, and every domain on chains of its own
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![string match spare_* [$inst getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan stitch: [$inst getName] is on no chain"
  }
}
