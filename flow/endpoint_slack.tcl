# Endpoint slack of one saved stage at one corner, for comparing the estimates of the stages
# PARASITICS: placement, global_routing, or the path of a SPEF file. OUT: one line per endpoint with
# its setup and hold slack in ps.

source [file join [file dirname [info script]] common.tcl]
set_propagated_clock [all_clocks]
set parasitics $::env(PARASITICS)
if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
  if {$parasitics eq "global_routing"} {
    global_route
  }
  estimate_parasitics -$parasitics
} else {
  read_spef $parasitics
}
read_constraints
set out [open $::env(OUT) w]
puts $out "# endpoint setup_ps hold_ps, $level, $parasitics"
foreach pin [sta::endpoints] {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {$hold eq "" || abs($hold) > 1e20} {
    continue
  }
  if {$setup eq "" || abs($setup) > 1e20} {
    set setup nan
  }
  puts $out "[get_full_name $pin] $setup $hold"
}
close $out
