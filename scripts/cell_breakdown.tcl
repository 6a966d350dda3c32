# Cells of one level's final database, by the step that put them there

set level $::env(LEVEL)
set build_root $::env(BUILD_ROOT)
set synth_netlist $::env(SYNTH_NETLIST)
set report_file $::env(REPORT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set partitions {esinor_channel esinor_swizzler}

# Technology, cells, memories and, at the top, the partitions
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_lef $lef_dir/$macro.lef
}
if {$level eq "esinor_top"} {
  foreach block $partitions {
    read_lef $build_root/$block/$block.lef
  }
}
# CELL_BREAKDOWN_DB may name another routed database, or a routed DEF where a stage saved no database.
set database $build_root/$level/final.odb
if {[info exists ::env(CELL_BREAKDOWN_DB)] && $::env(CELL_BREAKDOWN_DB) ne ""} {
  set database $::env(CELL_BREAKDOWN_DB)
}
if {[file extension $database] eq ".def"} {
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]

# Synthesized cells by name
# Escaped Verilog names lose their backslash and trailing space, and the database's escaped
# brackets lose theirs, so both sides compare as plain text.
set synthesized [dict create]
set partition_instances 0
set netlist [open $synth_netlist]
set module ""
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
    set module $name
    continue
  }
  if {![regexp {^\s*(\w+)\s+\\?(\S+)\s+\(} $line -> master name]} {
    continue
  }
  if {$master in $partitions} {
    incr partition_instances
    continue
  }
  if {[dict exists $synthesized $name]} {
    error "cell breakdown: $synth_netlist names $name twice"
  }
  dict set synthesized $name $master
}
close $netlist
if {$module ne $level} {
  error "cell breakdown: $synth_netlist holds module '$module', not $level"
}
if {[dict size $synthesized] == 0} {
  error "cell breakdown: no cell instance read from $synth_netlist"
}

# Spare cells taken over by a metal-only change
# ECO_SPARES names the change's list (instance master function pins). Its cells count as logic of
# their own kind, and the spare kind keeps only the spares left unused.
set eco_spares [dict create]
if {[info exists ::env(ECO_SPARES)] && $::env(ECO_SPARES) ne ""} {
  set eco_file $::env(ECO_SPARES)
  set spare_list [open $eco_file]
  set number 0
  while {[gets $spare_list line] >= 0} {
    incr number
    set fields [regexp -all -inline {\S+} [lindex [split $line #] 0]]
    if {[llength $fields] == 0} {
      continue
    }
    if {[llength $fields] != 4} {
      error "cell breakdown: $eco_file:$number: cannot read '$line'"
    }
    lassign $fields name master
    if {[dict exists $eco_spares $name]} {
      error "cell breakdown: $eco_file:$number: $name is listed twice"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_* $name]} {
      error "cell breakdown: $eco_file:$number: $name is no spare cell of $level"
    }
    if {[[$inst getMaster] getName] ne $master} {
      error "cell breakdown: $eco_file:$number: $name is a [[$inst getMaster] getName], not $master"
    }
    dict set eco_spares $name $master
  }
  close $spare_list
  if {[dict size $eco_spares] == 0} {
    error "cell breakdown: $eco_file lists no cell"
  }
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc is_physical_only {master} {
  return [expr {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}}]
}

proc is_buffer {master} {
  return [regexp {^(BUF|HB|INV)} [$master getName]]
}

# Buffer tree of scan_en
# It is walked from the port through every buffer and inverter, whoever inserted them.
set scan_tree [dict create]
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
  error "cell breakdown: $level has no connected scan_en port"
}
set nets [list [$scan_port getNet]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_buffer [$inst getMaster]] || [dict exists $scan_tree [plain_name $inst]]} {
      continue
    }
    dict set scan_tree [plain_name $inst] 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
}

# Kinds
# Each kind has its own test, and every cell must pass exactly one, so a synthesized cell that
# carries a layout step's name shows as a fault. The names are those that the layout steps gave,
# as read from the floorplan, placement, clock-tree and routing databases.
set kinds {synthesized scan port_buffer setup_repair electrical_repair hold clock_tree spare tie rest}
if {[dict size $eco_spares] > 0} {
  lappend kinds spare_taken
}
proc kinds_of {name master} {
  set in_scan_tree [dict exists $::scan_tree $name]
  set port_buffer [regexp {^(input|output|port_buffer)[0-9]+$} $name]
  set found {}
  if {[dict exists $::synthesized $name]} {
    lappend found synthesized
  }
  if {$in_scan_tree && !$port_buffer} {
    lappend found scan
  }
  if {$port_buffer} {
    lappend found port_buffer
  }
  if {!$in_scan_tree && [regexp {^(rebuffer|remap)[0-9]+$} $name]} {
    lappend found setup_repair
  }
  if {!$in_scan_tree && [regexp {^(load_slew|max_length)[0-9]+$} $name]} {
    lappend found electrical_repair
  }
  if {[regexp {^hold[0-9]+$} $name]} {
    lappend found hold
  }
  if {[string match clkbuf_* $name]} {
    lappend found clock_tree
  }
  # Spare groups hold their own tie cells, which count as spares.
  set spare [string match spare_* $name]
  if {$spare && [dict exists $::eco_spares $name]} {
    lappend found spare_taken
  } elseif {$spare} {
    lappend found spare
  }
  # Added tie cells take the name of the load they were split off for.
  if {!$spare && ![dict exists $::synthesized $name] && [$master getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    lappend found tie
  }
  if {[llength $found] == 0} {
    lappend found rest
  }
  return $found
}

foreach kind $kinds {
  set count($kind) 0
}
set total 0
set physical 0
set ambiguous {}
set rest_patterns [dict create]
set resized 0
set scan_swapped 0
set kept [dict create]
set hold_buffers {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_physical_only $master]} {
    incr physical
    continue
  }
  if {[$master getName] in $partitions} {
    continue
  }
  incr total
  set name [plain_name $inst]
  set found [kinds_of $name $master]
  foreach kind $found {
    incr count($kind)
  }
  if {[llength $found] > 1} {
    lappend ambiguous "$name ($found)"
  }
  if {"rest" in $found} {
    regsub -all {[0-9]+} $name N pattern
    dict incr rest_patterns "$pattern [$master getName]"
  }
  if {"hold" in $found} {
    lappend hold_buffers $inst
  }

  # Master changes of synthesized cells
  # The scan swap turns DFFHQNxK into SDFHxK of the same Vt; any other change is a resize or a Vt swap.
  if {"synthesized" in $found} {
    dict set kept $name 1
    set before [dict get $synthesized $name]
    set after [$master getName]
    if {$before ne $after} {
      if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} $before -> drive suffix] && $after eq "SDFHx${drive}_$suffix"} {
        incr scan_swapped
      } else {
        incr resized
      }
    }
  }
}
set removed [expr {[dict size $synthesized] - [dict size $kept]}]

# Hold buffers by what their chain ends on
# A chain is followed through further hold buffers to the pins it finally drives.
proc hold_end {inst} {
  set ends {}
  set seen [dict create [plain_name $inst] 1]
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach output [$current getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {[llength [$net getBTerms]] > 0} {
        lappend ends port
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set load_name [plain_name $load_inst]
        if {[regexp {^hold[0-9]+$} $load_name]} {
          if {![dict exists $seen $load_name]} {
            dict set seen $load_name 1
            lappend queue $load_inst
          }
          continue
        }
        set pin [[$load getMTerm] getName]
        set load_master [[$load_inst getMaster] getName]
        if {[[$load_inst getMaster] isBlock]} {
          lappend ends macro
        } elseif {$pin eq "SI"} {
          lappend ends scan_input
        } elseif {[regexp {^(SDF|DFF|ICG)} $load_master]} {
          lappend ends register
        } else {
          lappend ends logic
        }
      }
    }
  }
  foreach end {port macro register logic scan_input} {
    if {$end in $ends} {
      return $end
    }
  }
  return none
}
# and back through them and the port buffers to the cell that drives the chain
proc hold_start {inst} {
  set seen [dict create]
  while {1} {
    set driver ""
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set net [$input getNet]
        if {[llength [$net getBTerms]] > 0} {
          set ::hold_port [[lindex [$net getBTerms] 0] getName]
          return port
        }
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
      }
    }
    if {$driver eq ""} {
      return none
    }
    set name [plain_name $driver]
    # Hold buffers can also stand between a port and its port buffer.
    if {[regexp {^(hold|input)[0-9]+$} $name] && ![dict exists $seen $name]} {
      dict set seen $name 1
      set inst $driver
      continue
    }
    if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
      return register
    }
    if {[[$driver getMaster] isBlock]} {
      return macro
    }
    return logic
  }
}

foreach end {port macro register logic scan_input none} {
  set hold_ends($end) 0
}
foreach start {port macro register logic none} {
  set hold_starts($start) 0
}
set hold_ports [dict create]
foreach inst $hold_buffers {
  incr hold_ends([hold_end $inst])
  set ::hold_port ""
  set start [hold_start $inst]
  incr hold_starts($start)
  if {$start eq "port"} {
    regsub {\[[0-9]+\]$} $::hold_port "" bus
    dict incr hold_ports $bus
  }
}

# Report
set report [open $report_file w]
puts $report "level\t$level"
puts $report "database\t$database"
puts $report "synthesized_netlist\t$synth_netlist"
if {[dict size $eco_spares] > 0} {
  puts $report "eco_spares\t$eco_file"
}
puts $report "total\t$total"
puts $report "physical_only\t$physical"
puts $report "synthesized_cells\t[dict size $synthesized]"
puts $report "partition_instances\t$partition_instances"
puts $report "removed\t$removed"
puts $report "resized\t$resized"
puts $report "scan_swapped\t$scan_swapped"
foreach kind $kinds {
  puts $report "kind\t$kind\t$count($kind)"
}
dict for {pattern number} $rest_patterns {
  puts $report "rest_pattern\t$pattern\t$number"
}
foreach end {port macro register logic scan_input none} {
  puts $report "hold_end\t$end\t$hold_ends($end)"
}
foreach start {port macro register logic none} {
  puts $report "hold_start\t$start\t$hold_starts($start)"
}
dict for {bus number} $hold_ports {
  puts $report "hold_port\t$bus\t$number"
}

# Check
set sum 0
foreach kind $kinds {
  incr sum $count($kind)
}
if {[dict size $eco_spares] > 0 && $count(spare_taken) != [dict size $eco_spares]} {
  puts $report "verdict\tFAIL"
  close $report
  error "cell breakdown: $count(spare_taken) of the [dict size $eco_spares] listed spare cells counted in $level"
}
if {$sum != $total || [llength $ambiguous] > 0} {
  puts $report "verdict\tFAIL"
  close $report
  error "cell breakdown: the kinds of $level add up to $sum, not to its $total cells; [llength $ambiguous] cells are of more than one kind, such as [lrange $ambiguous 0 4]"
}
puts $report "verdict\tPASS"
close $report
puts "cell breakdown: $level $total cells, kinds add up"
