# Scan chain list of a routed level for hand-off
# Each chain is traced in the database from its scan_in port: the net reaches exactly one scan input
# (SI) through buffers and inverters, the flop's QN net reaches the next, and the last reaches
# scan_out. At the top a chain that enters a partition's scan_in pin follows that partition's own
# list, which this script writes first from the partition's routed database, and leaves by the
# partition's scan_out pin that the list names. A fork, a dead end, a loop, a flop on no chain or
# a chain over two clocks stops the run.

read_db $::env(DB_IN)
set block [ord::get_db_block]
set level [$block getName]
set list_file $::env(CHAIN_LIST)
file delete $list_file

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  return [expr {[string match SDF* [$master getName]] && [$master findMTerm SI] ne "NULL"}]
}

proc chain_error {message} {
  error "scan list: $::level: $message"
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_iterm $net]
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

# Scan ends that a net reaches through buffers and inverters: a flop's SI, a scan_out port or a
# partition's scan_in pin, each with the inversions on the way
proc scan_ends {net} {
  set ends {}
  set visited [dict create]
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue head]
    lassign $head net inversion
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
        lappend ends [list port $bterm $inversion]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        if {[string match {scan_in\[*\]} $pin]} {
          lappend ends [list partition $iterm $inversion]
        }
      } elseif {[is_scan_flop $inst]} {
        if {$pin eq "SI"} {
          lappend ends [list flop $inst $inversion]
        }
      } elseif {[regexp {^(BUF|HB|INV)} [$master getName]] && $pin eq "A"} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set step [string match INV* [$master getName]]
          lappend queue [list [$output getNet] [expr {$inversion ^ $step}]]
        }
      }
    }
  }
  return $ends
}

# Partition lists, read at the top
proc read_partition_list {name} {
  set path [file join $::env(HANDOFF_DIR) $name $name.scan_chains.txt]
  if {![file exists $path]} {
    chain_error "the list of partition $name, $path, is missing"
  }
  set chains [dict create]
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\S+) (\S+) (\S+) (\d+) inversion ([01])$} $line -> scan_in scan_out clock length inversion]} {
      set current $scan_in
      dict set chains $scan_in [dict create scan_out $scan_out clock $clock length $length inversion $inversion flops {}]
    } elseif {[regexp {^  (\d+) (\S+) ([01])$} $line -> position name polarity]} {
      dict update chains $current chain {
        dict lappend chain flops [list $name $polarity]
      }
    } elseif {$line ne "" && ![string match "#*" $line]} {
      close $handle
      chain_error "cannot read '$line' in $path"
    }
  }
  close $handle
  return $chains
}

set partition_lists [dict create]
set traced [dict create]
set results {}
set scan_ins {}
foreach bterm [$block getBTerms] {
  if {[string match {scan_in\[*\]} [$bterm getName]]} {
    lappend scan_ins [$bterm getName]
  }
}
foreach scan_in [lsort -dictionary $scan_ins] {
  set scan_in_bterm [$block findBTerm $scan_in]
  if {[$scan_in_bterm getNet] eq "NULL"} {
    chain_error "$scan_in is connected to nothing"
  }
  set flops {}
  set clocks {}
  set net [$scan_in_bterm getNet]
  set inversion 0
  while {1} {
    set ends [scan_ends $net]
    if {[llength $ends] != 1} {
      set names [lmap end $ends {[lindex $end 1] getName}]
      chain_error "chain $scan_in forks or ends after [llength $flops] flops: [llength $ends] scan ends reached ($names)"
    }
    lassign [lindex $ends 0] kind object step
    set inversion [expr {$inversion ^ $step}]
    if {$kind eq "port"} {
      set scan_out [$object getName]
      break
    }
    if {$kind eq "flop"} {
      set name [$object getName]
      if {[dict exists $traced $name]} {
        chain_error "chain $scan_in reaches $name a second time"
      }
      dict set traced $name 1
      lappend flops [list $name $inversion]
      lappend clocks [clock_root [[$object findITerm CLK] getNet]]
      # Every scan flop has only QN, so each stage inverts.
      set inversion [expr {$inversion ^ 1}]
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        chain_error "chain $scan_in ends at the open QN of $name"
      }
      continue
    }

    # Through a partition by its own list
    set inst [$object getInst]
    set partition [[$inst getMaster] getName]
    if {![dict exists $partition_lists $partition]} {
      dict set partition_lists $partition [read_partition_list $partition]
    }
    set pin [[$object getMTerm] getName]
    set inner [dict get $partition_lists $partition]
    if {![dict exists $inner $pin]} {
      chain_error "partition $partition lists no chain from $pin"
    }
    set chain [dict get $inner $pin]
    foreach flop [dict get $chain flops] {
      lassign $flop name polarity
      set name [$inst getName]/$name
      if {[dict exists $traced $name]} {
        chain_error "chain $scan_in reaches $name a second time"
      }
      dict set traced $name 1
      lappend flops [list $name [expr {$inversion ^ $polarity}]]
    }
    set clock_pin [$inst findITerm [dict get $chain clock]]
    lappend clocks [expr {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" ? "" : [clock_root [$clock_pin getNet]]}]
    set inversion [expr {$inversion ^ [dict get $chain inversion]}]
    set out_pin [$inst findITerm [dict get $chain scan_out]]
    if {$out_pin eq "NULL" || [$out_pin getNet] eq "NULL"} {
      chain_error "chain $scan_in leaves [$inst getName] by [dict get $chain scan_out], which is connected to nothing"
    }
    set net [$out_pin getNet]
  }

  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} {
    chain_error "chain $scan_in holds flops of the clocks {$clocks}"
  }
  if {[llength $flops] == 0} {
    chain_error "chain $scan_in reaches $scan_out through no flop"
  }
  lappend results [list $scan_in $scan_out [lindex $clocks 0] $flops $inversion]
}
if {[llength $results] == 0} {
  chain_error "no scan_in port"
}

# Every scan flop of the level on a chain, spares apart
set missing {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst] && ![string match spare_* [$inst getName]] && ![dict exists $traced [$inst getName]]} {
    lappend missing [$inst getName]
  }
}
if {[llength $missing] > 0} {
  chain_error "[llength $missing] scan flops are on no chain, such as [lindex $missing 0]"
}

set handle [open $list_file w]
puts $handle "# Scan chains of $level, traced from each scan_in port through the routed database"
puts $handle "# chain SCAN_IN SCAN_OUT CLOCK LENGTH inversion SCAN_OUT_INVERSION, then POSITION FLOP INVERSION"
puts $handle "# in shift order. A flop's inversion is 1 where its state is the complement of the bit shifted"
puts $handle "# in at scan_in, and scan_out's where that bit leaves complemented. A state captured in a flop"
puts $handle "# leaves scan_out complemented where the two inversions differ."
foreach result $results {
  lassign $result scan_in scan_out clock flops inversion
  puts $handle "chain $scan_in $scan_out $clock [llength $flops] inversion $inversion"
  set position 0
  foreach flop $flops {
    incr position
    puts $handle "  $position [lindex $flop 0] [lindex $flop 1]"
  }
  puts "scan list: $scan_in -> $scan_out, $clock, [llength $flops] flops, scan_out inversion $inversion"
}
close $handle
puts "scan list: [llength $results] chains and [dict size $traced] flops written to $list_file"
