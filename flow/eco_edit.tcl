# Fill-error change on the routed channel: spare cells rewired by the plan, the changed nets unrouted

source [file join [file dirname [info script]] common.tcl]
set_propagated_clock [all_clocks]

set eco_dir $::env(ECO_DIR)
set block [ord::get_db_block]

proc plan_lines {path} {
  set handle [open $path]
  set lines {}
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      lappend lines [regexp -all -inline {\S+} $line]
    }
  }
  close $handle
  return $lines
}

# Netlist edit
# No cell is added, removed, moved or resized: pins of spare cells and of the two flops at the
# change move from one net to another, and new nets are made for the spare gates' outputs.
set added_nets 0
foreach connection [plan_lines $eco_dir/connections.txt] {
  lassign $connection instance_name pin net_name
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    error "eco: no instance $instance_name"
  }
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $instance_name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    incr added_nets
  }
  # Spare gates and their tie nets are kept from repair by dont_touch, which also bars this edit:
  # it is lifted around the pin's move and set again.
  set kept [$instance isDoNotTouch]
  $instance setDoNotTouch 0
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    set old_kept [$old_net isDoNotTouch]
    $old_net setDoNotTouch 0
    $iterm disconnect
    $old_net setDoNotTouch $old_kept
  }
  $iterm connect $net
  $instance setDoNotTouch $kept
}
puts "eco: [llength [plan_lines $eco_dir/connections.txt]] pins connected, $added_nets new nets"

# The changed nets lose their wiring, to be routed again alone
set unrouted 0
foreach line [plan_lines $eco_dir/changed_nets.txt] {
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL"} {
    error "eco: no net [lindex $line 0]"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco: $unrouted changed nets unrouted"

write_db $eco_dir/edit.odb
write_def $eco_dir/edit.def
write_verilog $eco_dir/edit.v

# Timing of the change before any metal is drawn
# Wires are estimated from placement: the flag's functional path and both shift hops must meet hold
# at the fast corner, because only spare cells and wire could mend them now.
estimate_parasitics -placement
set flag [lindex [plan_lines $eco_dir/flag.txt] 0]
lassign $flag flop after read_flop
set pins [list $flop/D $flop/SI $after/SI $read_flop/D]
set worst_hold {}
foreach pin $pins {
  set path [find_timing_paths -to [get_pins $pin] -path_delay min -corner fast]
  set slack [get_property $path slack]
  lappend worst_hold $slack
  puts [format "eco: hold at %s, fast corner: %.1f ps" $pin $slack]
  report_checks -to [get_pins $pin] -path_delay min -corner fast -digits 1 -format full_clock_expanded \
    >> $eco_dir/edit_paths.rpt
}
foreach pin $pins {
  set path [find_timing_paths -to [get_pins $pin] -path_delay max -corner slow]
  set slack [get_property $path slack]
  puts [format "eco: setup at %s, slow corner: %.1f ps" $pin $slack]
  report_checks -to [get_pins $pin] -path_delay max -corner slow -digits 1 -format full_clock_expanded \
    >> $eco_dir/edit_paths.rpt
}
foreach slack $worst_hold {
  if {$slack < 0} {
    error "eco: a path of the change misses hold before routing"
  }
}

# Slew and load of the change's own nets on estimated wires
# Every gate of the change is an x1 spare, so a long net of its own is the first to break the limits.
report_check_types -max_slew -max_capacitance -violators > $eco_dir/edit_electrical.rpt
set handle [open $eco_dir/edit_electrical.rpt]
set misses 0
foreach line [split [read $handle] "\n"] {
  if {[regexp {^(spare_\S+|eco_\S+)\s.*VIOLATED} $line]} {
    puts "eco: $line"
    incr misses
  }
}
close $handle
if {$misses > 0} {
  error "eco: $misses pins of the change break the slew or capacitance limit on estimated wires"
}
puts "eco: no pin of the change breaks the slew or capacitance limit on estimated wires"
