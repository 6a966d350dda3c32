# Scan chain stitching by location
# scan_chains lists one {clock scan_in scan_out} entry for each chain of the level. Flops join the
# chain of the clock port that their clock pin traces back to, through buffers, inverters and clock
# gates. A chain runs as a serpentine over bands of rows, so each scan net is short.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(1.35 * $dbu)}]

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

# Flops by clock domain
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SE] eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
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
# The synchronizer wrapper names its first stage meta_q. Besides, a flop whose D comes, through buffers at most, from an asynchronous input or from a flop of another
# clock domain is a first stage. It may sit inside a chain but never last, where scan_out would carry
# its unsettled value to the next level.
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
set report [open $build_dir/scan_chains_placed.txt w]
puts $report "# chain clock scan_in scan_out length, then the flops from scan_in to scan_out; every flop inverts (QN)"

foreach chain $scan_chains {
  lassign $chain clock scan_in scan_out
  if {![dict exists $domain_flops $clock]} {
    error "scan stitch: no flop is clocked from $clock"
  }

  # Serpentine order
  set keyed {}
  foreach inst [dict get $domain_flops $clock] {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]

  # A first stage never ends the chain
  set last [expr {[llength $ordered] - 1}]
  set tail $last
  while {$tail >= 0 && [dict exists $first_stages [[lindex $ordered $tail] getName]]} {
    incr tail -1
  }
  if {$tail < 0} {
    error "scan stitch: chain $scan_out holds only synchronizer first stages"
  }
  if {$tail != $last} {
    set moved [lindex $ordered $tail]
    set ordered [linsert [lreplace $ordered $tail $tail] end $moved]
  }

  # Scan input, enable and links
  set previous_net [port_net $scan_in]
  foreach inst $ordered {
    [$inst findITerm SI] connect $previous_net
    [$inst findITerm SE] connect $scan_en_net
    set previous_net [output_net $inst]
  }

  # Scan output
  # The netlist ties scan_out low until now: the port moves to the last QN and the tie cell goes.
  set scan_out_bterm [$block findBTerm $scan_out]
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

  puts $report "chain $clock $scan_in $scan_out [llength $ordered]"
  foreach inst $ordered {
    puts $report "  [$inst getName]"
  }
  puts "scan stitch: chain $scan_in -> $scan_out, $clock, [llength $ordered] flops"
}
close $report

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

# Every scan flop on a chain
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    error "scan stitch: [$inst getName] is on no chain"
  }
}
