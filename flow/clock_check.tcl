# Clock trees of one level at one mode and corner: insertion delay, skew and the slew at every tree pin

set level $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
set build_root $::env(BUILD_ROOT)
set report_file $::env(REPORT)
set sdc_file $::env(SDC_DIR)/$level.$mode.sdc
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

set_thread_count 4
source [file join [file dirname [info script]] parasitic_annotation.tcl]

# Technology, cells, memories and partitions
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macros {}
if {$level eq "esinor_channel"} {
  set macros {fakeram_256x64 fakeregfile_128x64}
}
set partitions {}
if {$level eq "esinor_top"} {
  set partitions {esinor_channel esinor_swizzler}
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}
foreach block $partitions {
  read_lef $build_root/$block/$block.lef
}

# Liberty of this corner alone
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
foreach block $partitions {
  set view $build_root/$block/$block.$corner.lib
  if {![file exists $view]} {
    error "clock check: missing timing view $view"
  }
  read_liberty $view
}

read_db $::env(DB_IN)

# Parasitics: extracted for the final layout, else estimated from placement
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics extracted
  # Every driven net must carry extracted parasitics, or the figures below would be optimistic.
  set unannotated [llength [unannotated_loaded_drivers]]
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Clock-path slew limit of the constraints, if they set one
set slew_limit ""
set sdc [open $sdc_file]
foreach line [split [read $sdc] "\n"] {
  if {[regexp {^\s*set_max_transition\s+(.*)$} $line -> arguments] && [string match *-clock_path* $arguments]} {
    if {![regexp {(?:^|\s)([0-9.]+)(?:\s|$)} $arguments -> value]} {
      error "clock check: cannot read the limit in '$line'"
    }
    if {$slew_limit eq "" || $value < $slew_limit} {
      set slew_limit $value
    }
  }
}
close $sdc

# Tree walk
# From the clock port, every load that is not a register or macro clock pin is a tree cell (buffer,
# inverter, clock gate) whose outputs are followed in turn.
proc walk_tree {source} {
  set tree_pins {}
  set register_sinks {}
  set macro_sinks {}
  set tree_cells 0
  set visited [dict create]
  set frontier [list $source]
  while {[llength $frontier] > 0} {
    set next {}
    foreach driver $frontier {
      set net [get_nets -quiet -of_objects $driver]
      if {$net eq ""} {
        continue
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $visited $name]} {
          continue
        }
        dict set visited $name 1
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        if {[lsearch -exact $::macros $master] >= 0 || [lsearch -exact $::partitions $master] >= 0} {
          lappend macro_sinks $load
        } elseif {[get_property $load is_register_clock]} {
          lappend register_sinks $load
        } else {
          lappend tree_pins $load
          incr tree_cells
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend tree_pins $output
            lappend next $output
          }
        }
      }
    }
    set frontier $next
  }
  return [list $tree_pins $register_sinks $macro_sinks $tree_cells]
}

proc worst_slew {pins} {
  set worst 0.0
  set worst_pin -
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

proc insertion {pins origin} {
  set values {}
  foreach pin $pins {
    lappend values [expr {[get_property $pin arrival_max_rise] - $origin}]
  }
  return $values
}

# Report
set out [open $report_file w]
puts $out "# Clock trees of $level, mode $mode, corner $corner, parasitics $parasitics, [file tail $::env(DB_IN)] (ps)"
puts $out "# columns: mode corner clock sinks count tree_cells insertion_min insertion_mean insertion_max skew tree_slew sink_slew slew_limit worst_slew_pin"
set failures {}
if {[info exists unannotated] && $unannotated > 0} {
  lappend failures "$unannotated drivers without parasitics"
}
set clocks [all_clocks]
if {[llength $clocks] == 0} {
  lappend failures "no clock in $sdc_file"
}
foreach clock $clocks {
  set name [get_property $clock name]
  set source [lindex [get_property $clock sources] 0]
  lassign [walk_tree $source] tree_pins register_sinks macro_sinks tree_cells
  set origin [get_property $source arrival_max_rise]
  if {$origin eq ""} {
    set origin 0.0
  }
  if {[llength $register_sinks] + [llength $macro_sinks] == 0} {
    lappend failures "$name reaches no register"
    continue
  }
  if {$tree_cells == 0} {
    lappend failures "$name has no clock tree"
  }
  lassign [worst_slew $tree_pins] tree_slew tree_slew_pin
  foreach {kind sinks} [list registers $register_sinks macros $macro_sinks] {
    if {[llength $sinks] == 0} {
      continue
    }
    set values [lsort -real [insertion $sinks $origin]]
    set low [lindex $values 0]
    set high [lindex $values end]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lassign [worst_slew $sinks] sink_slew sink_slew_pin
    set worst_pin [expr {$sink_slew >= $tree_slew ? $sink_slew_pin : $tree_slew_pin}]
    puts $out [join [list row $mode $corner $name $kind [llength $sinks] $tree_cells [format %.1f $low] \
      [format %.1f $mean] [format %.1f $high] [format %.1f [expr {$high - $low}]] [format %.1f $tree_slew] \
      [format %.1f $sink_slew] [expr {$slew_limit eq "" ? "none" : $slew_limit}] $worst_pin] "\t"]
    if {$slew_limit ne "" && max($sink_slew, $tree_slew) > $slew_limit} {
      lappend failures "$name $kind: clock slew [format %.1f [expr {max($sink_slew, $tree_slew)}]] ps over $slew_limit ps at $worst_pin"
    }
  }
}
if {[llength $failures] == 0} {
  puts $out "verdict PASS"
} else {
  puts $out "verdict FAIL [join $failures {; }]"
}
close $out
