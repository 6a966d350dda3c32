# Flat timing of the whole chip at one mode and corner, from each level's final netlist and parasitics

set build_root $::env(BUILD_ROOT)
set mode $::env(MODE)
set corner $::env(CORNER)
set report_file $::env(REPORT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set levels {esinor_channel esinor_swizzler esinor_top}
set macros {fakeram_256x64 fakeregfile_128x64}

set_thread_count 4
source [file join [file dirname [info script]] parasitic_annotation.tcl]

# Inputs
foreach level $levels {
  foreach file [list $build_root/$level/final.v $build_root/$level/final.spef] {
    if {![file exists $file]} {
      error "flat timing: missing $file"
    }
  }
}

# Technology, cells and memories
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $lef_dir/$macro.lef
}

# Liberty of this corner alone, so that no view mixes corners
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

# Netlists: the top instantiates the partitions by their module names. The hierarchy is kept, so
# that each partition's parasitics can be read under its instance path.
foreach level $levels {
  read_verilog $build_root/$level/final.v
}
link_design -hier esinor_top

# Parasitics
# The four channels share one netlist and one extraction.
read_spef $build_root/esinor_top/final.spef
read_spef -path u_swizzler $build_root/esinor_swizzler/final.spef
foreach channel {0 1 2 3} {
  read_spef -path u_channel$channel $build_root/esinor_channel/final.spef
}

# Constraints of the top in this mode
set ::clock_tree_built 1
read_sdc $::env(SDC_DIR)/esinor_top.$mode.sdc
set_propagated_clock [all_clocks]
# The channel's constraints derate the typical-only SRAM views by 10%. The top's constraints see the
# channels as blocks and have no such line, so it is repeated here.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells [lmap macro $macros {string cat */ $macro}]]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells [lmap macro $macros {string cat */ $macro}]]

# Every driven net must carry extracted parasitics, or the slack below would be optimistic.
set unannotated [llength [unannotated_loaded_drivers]]

# Endpoint slack by instance
proc instance_of {name} {
  if {[regexp {^(u_swizzler|u_channel[0-3])/} $name -> instance]} {
    return $instance
  }
  return top
}

set instances {top u_swizzler u_channel0 u_channel1 u_channel2 u_channel3}
foreach instance $instances {
  foreach check {setup hold} {
    set count($instance,$check) 0
    set worst($instance,$check) ""
    set worst_pin($instance,$check) ""
    set tns($instance,$check) 0.0
    set violations($instance,$check) 0
  }
}
set endpoints [sta::endpoints]
if {[llength $endpoints] == 0} {
  error "flat timing: no timing endpoint"
}
foreach pin $endpoints {
  set name [get_full_name $pin]
  set instance [instance_of $name]
  foreach {check property} {setup slack_max hold slack_min} {
    set slack [get_property $pin $property]
    # Unconstrained endpoints report an infinite slack
    if {$slack eq "" || abs($slack) > 1e20} {
      continue
    }
    set key $instance,$check
    incr count($key)
    if {$worst($key) eq "" || $slack < $worst($key)} {
      set worst($key) $slack
      set worst_pin($key) $name
    }
    if {$slack < 0} {
      set tns($key) [expr {$tns($key) + $slack}]
      incr violations($key)
    }
  }
}

# Endpoint slack of every instance, where ENDPOINTS names a file (for comparing with each level alone)
if {[info exists ::env(ENDPOINTS)] && $::env(ENDPOINTS) ne ""} {
  set dump [open $::env(ENDPOINTS) w]
  puts $dump "# endpoint setup_ps hold_ps, flat, mode $mode, corner $corner"
  foreach pin $endpoints {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$hold eq "" || abs($hold) > 1e20} {
      continue
    }
    if {$setup eq "" || abs($setup) > 1e20} {
      set setup nan
    }
    puts $dump "[get_full_name $pin] $setup $hold"
  }
  close $dump
}

# Report
set out [open $report_file w]
puts $out "# Flat timing of esinor_top, mode $mode, corner $corner: endpoint slack in ps by instance"
puts $out "# columns: mode corner check instance endpoints worst_ps tns_ps violations worst_endpoint"
set failures {}
foreach instance $instances {
  foreach check {setup hold} {
    set key $instance,$check
    if {$count($key) == 0} {
      lappend failures "$instance has no timed $check endpoint"
      puts $out [join [list row $mode $corner $check $instance 0 - - - -] "\t"]
      continue
    }
    puts $out [join [list row $mode $corner $check $instance $count($key) [format %.1f $worst($key)] \
      [format %.1f $tns($key)] $violations($key) $worst_pin($key)] "\t"]
    if {$worst($key) < 0} {
      lappend failures "$check $instance [format %.1f $worst($key)] ps"
    }
  }
}
if {$unannotated > 0} {
  lappend failures "$unannotated drivers without parasitics"
}
if {[llength $failures] == 0} {
  puts $out "verdict PASS"
} else {
  puts $out "verdict FAIL [join $failures {; }]"
}
close $out
