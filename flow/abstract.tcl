# Partition views for the top from the routed block: abstract LEF, or the timing view of one corner

# A timing view session loads its own corner alone, and reads the SDC without driving cells, which
# would count the slow corner's input drive into every arc of the view.
if {$::env(VIEW) ne "lef"} {
  set ::env(CORNER) $::env(VIEW)
}
set ::timing_view 1

source [file join [file dirname [info script]] common.tcl]

# Pin metal
# The abstract lists the block's own wire on each pin as an obstruction on the pin's track, over the
# pin and often past its inner end. The top's wire and the pin then end at a foreign shape, and the
# router's check flags an end-of-line keep-out (LEF58_EOLKEEPOUT, M4 to M6) at every pin that a top
# wire lands on. So every obstruction within the edge band that touches a signal pin on its layer is
# moved into that pin, and the pin ends where the block's metal ends. Shapes of other nets never
# touch a pin, since the block is routed clean.
proc move_pin_metal {path band} {
  set file [open $path]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file

  set size {}
  set signal 1
  set section {}
  set layer {}
  set pin_rects {}
  set obstructions {}
  set index 0
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        set size [list [lindex $words 1] [lindex $words 3]]
      }
      PIN {
        set section pin
        set signal 1
      }
      USE {
        set signal [expr {[lindex $words 1] in {SIGNAL CLOCK}}]
      }
      OBS {
        set section obs
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        set box [lrange $words 1 4]
        if {$section eq "pin" && $signal} {
          lappend pin_rects [list $index $layer {*}$box]
        } elseif {$section eq "obs"} {
          lappend obstructions [list $index $layer {*}$box]
        }
      }
    }
    incr index
  }
  if {$size eq "" || [llength $pin_rects] == 0} {
    error "abstract: no size or no signal pins in $path"
  }
  lassign $size width height

  # Obstructions within the edge band, in 1 um buckets
  set band_edge [expr {$band + 1e-6}]
  set candidates [dict create]
  foreach shape $obstructions {
    lassign $shape line layer x1 y1 x2 y2
    if {$x2 > $band_edge && $x1 < $width - $band_edge && $y2 > $band_edge && $y1 < $height - $band_edge} {
      continue
    }
    for {set bx [expr {int(floor($x1))}]} {$bx <= int(floor($x2))} {incr bx} {
      for {set by [expr {int(floor($y1))}]} {$by <= int(floor($y2))} {incr by} {
        dict lappend candidates "$layer $bx $by" $shape
      }
    }
  }

  # Metal connected to each pin shape on its own layer
  set moved [dict create]
  set added [dict create]
  foreach shape $pin_rects {
    set pending [list $shape]
    while {[llength $pending] > 0} {
      set pending [lassign $pending current]
      lassign [lrange $current 1 end] layer x1 y1 x2 y2
      for {set bx [expr {int(floor($x1))}]} {$bx <= int(floor($x2))} {incr bx} {
        for {set by [expr {int(floor($y1))}]} {$by <= int(floor($y2))} {incr by} {
          if {![dict exists $candidates "$layer $bx $by"]} {
            continue
          }
          foreach other [dict get $candidates "$layer $bx $by"] {
            lassign $other line other_layer ox1 oy1 ox2 oy2
            if {[dict exists $moved $line]} {
              continue
            }
            if {$ox1 > $x2 + 1e-6 || $ox2 < $x1 - 1e-6 || $oy1 > $y2 + 1e-6 || $oy2 < $y1 - 1e-6} {
              continue
            }
            dict set moved $line 1
            dict lappend added [lindex $shape 0] "      LAYER $layer ;" "        RECT  $ox1 $oy1 $ox2 $oy2 ;"
            lappend pending $other
          }
        }
      }
    }
  }

  set file [open $path.new w]
  set index 0
  foreach line $lines {
    if {![dict exists $moved $index]} {
      puts $file $line
    }
    if {[dict exists $added $index]} {
      puts $file [join [dict get $added $index] "\n"]
    }
    incr index
  }
  close $file
  file rename -force $path.new $path
  puts "abstract: [dict size $moved] obstruction shapes moved into [dict size $added] of [llength $pin_rects] signal pin shapes"
}

if {$::env(VIEW) eq "lef"} {
  # The abstract keeps the real shapes within 1 um of the edge, so that the top's router reaches the pins
  # from outside without vias over a solid obstruction, and closes every layer further in. The shapes
  # there are not grown: grown, the wires into neighbouring pins merged into one obstruction round
  # the pins, and the top's router broke spacing to it at a few pins of every edge.
  set edge_detail 1.0
  write_abstract_lef -bloat_factor 0 -edge_detail $edge_detail $build_dir/$level.lef
  move_pin_metal $build_dir/$level.lef $edge_detail
} else {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/view.$::env(VIEW).spef
  read_spef $build_dir/view.$::env(VIEW).spef
  read_constraints
  write_timing_model -corner $::env(VIEW) -library_name ${level}_$::env(VIEW) -cell_name $level \
    $build_dir/$level.$::env(VIEW).lib
}
