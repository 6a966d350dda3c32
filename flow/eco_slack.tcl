# Setup slack at the slow corner through every gate in the fan-in of one register of the routed
# database, so that the change can join its logic where the register's paths have the most room

source [file join [file dirname [info script]] common.tcl]
set_propagated_clock [all_clocks]
read_spef $build_dir/final.spef
read_constraints

set flop [get_cells $::env(ECO_REGISTER)]
if {[llength $flop] != 1} {
  error "eco slack: $::env(ECO_REGISTER) names [llength $flop] cells"
}
set report [open $::env(ECO_SLACK_OUT) w]
puts $report "# instance output_pin setup_slack_ps, slow corner, paths through the pin to any endpoint"
set count 0
foreach cell [get_fanin -to [get_pins [get_full_name $flop]/D] -flat -only_cells] {
  if {[get_property $cell is_sequential]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set path [find_timing_paths -through $pin -path_delay max -corner slow]
    if {$path eq ""} {
      continue
    }
    puts $report [format "%s %s %.1f" [get_full_name $cell] [get_full_name $pin] [get_property $path slack]]
    incr count
  }
}
close $report
puts "eco slack: $count pins in the fan-in of [get_full_name $flop]"
