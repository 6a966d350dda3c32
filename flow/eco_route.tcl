# Routing of a metal-only change around the frozen wiring of every other net

set level $::env(LEVEL)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lef_dir $platform_dir/lef
set flow_dir [file dirname [file normalize [info script]]]

set_thread_count 4
source $flow_dir/$level/settings.tcl

# Technology, cells and macros
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {$level eq "esinor_channel"} {
  foreach macro {fakeram_256x64 fakeregfile_128x64} {
    read_lef $lef_dir/$macro.lef
  }
} elseif {$level eq "esinor_top"} {
  foreach partition {esinor_swizzler esinor_channel} {
    read_lef $::env(BUILD_ROOT)/$partition/$partition.lef
  }
}

# The session starts from the DEF, because a routed database of the flow crashes the router when
# it is read back here.
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]

# Nets of the change
# Names are written as in the DEF, one a line.
set eco_nets [dict create]
set list_file [open $::env(ECO_NETS)]
foreach line [split [read $list_file] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: net $name is not in $::env(ECO_DEF_IN)"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    error "eco route: net $name is a supply or special net"
  }
  if {[dict exists $eco_nets $name]} {
    error "eco route: net $name is listed twice"
  }
  dict set eco_nets $name $net
}
close $list_file
if {[dict size $eco_nets] == 0} {
  error "eco route: $::env(ECO_NETS) lists no net"
}

# Old wiring of the listed nets
foreach net [dict values $eco_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Frozen nets
# Every other net becomes special, with its wiring copied shape by shape into special wires, so
# that both routers take it as fixed metal and leave it alone. The router would otherwise move
# neighbours and clock trunks, whatever their wire type or dont_touch. A special box of any shape
# type other than NONE keeps its exact outline in the router. A box that is odd in both
# directions has no centre line, which the router and the DEF writer need (DRT-0102),
# so it is copied as two boxes of even height that overlap by all but one unit.
set decoder [odb::dbWireDecoder]

proc freeze_box {swire layer x1 y1 x2 y2} {
  if {($x2 - $x1) % 2 == 1 && ($y2 - $y1) % 2 == 1} {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 [expr {$y2 - 1}] STRIPE
    odb::dbSBox_create $swire $layer $x1 [expr {$y1 + 1}] $x2 $y2 STRIPE
  } else {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
  }
}

# A frozen net also loses the spacing of its non-default rule, and the router then lays new wires
# at the layer's own spacing beside a clock trunk. Each rule segment of such a net on the clock
# layers therefore gets an obstruction around it, as wide as the rule's extra spacing and with the
# layer's minimum width for its own rules. Tapered segments at the pins keep the layer's spacing,
# as they did in the tree.
set clock_layer_objects {}
lassign [split $clock_layers -] clock_bottom clock_top
set clock_levels [list [[[ord::get_db_tech] findLayer $clock_bottom] getRoutingLevel] \
  [[[ord::get_db_tech] findLayer $clock_top] getRoutingLevel]]
foreach layer [[ord::get_db_tech] getLayers] {
  set routing_level [$layer getRoutingLevel]
  if {$routing_level >= [lindex $clock_levels 0] && $routing_level <= [lindex $clock_levels 1]} {
    lappend clock_layer_objects $layer
  }
}

proc keep_out {layer box extra} {
  lassign $box x1 y1 x2 y2
  set obstruction [odb::dbObstruction_create $::block $layer \
    [expr {$x1 - $extra}] [expr {$y1 - $extra}] [expr {$x2 + $extra}] [expr {$y2 + $extra}]]
  $obstruction setEffectiveWidth [$layer getWidth]
  lappend ::keepouts $obstruction
}

# Segments follow the database's own reading of a wire: each end extends by half the width, or by
# the extension given at that point, and a repeated point sets or clears the next extension.
proc freeze_wire {net} {
  set decoder $::decoder
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set keepout [dict create]
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    foreach layer $::clock_layer_objects {
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule ne "NULL" && [$layer_rule getSpacing] > [$layer getSpacing]} {
        dict set keepout [$layer getName] [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
      }
    }
  }
  $decoder begin $wire
  set count 0
  set points 0
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set half [expr {[$layer getWidth] / 2}]
      set rule_width 0
      set points 0
    } elseif {$op == $odb::dbWireDecoder_RULE} {
      set half [expr {[[$decoder getRule] getWidth] / 2}]
      set rule_width 1
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] x y
        set has_extension 0
        set extension $half
      } else {
        lassign [$decoder getPoint_ext] x y extension
        set has_extension 1
      }
      incr points
      if {$points == 1} {
        lassign [list $x $y $extension $has_extension] last_x last_y last_extension last_has_extension
        continue
      }
      if {$x == $last_x && $y == $last_y} {
        if {$has_extension} {
          set last_extension $extension
          set last_has_extension 1
          continue
        }
        if {$last_has_extension} {
          set last_extension $half
          set last_has_extension 0
          continue
        }
      }
      set begin [expr {$last_has_extension ? $last_extension : $half}]
      set end [expr {$has_extension ? $extension : $half}]
      if {$x == $last_x && $y >= $last_y} {
        set box [list [expr {$x - $half}] [expr {$last_y - $begin}] [expr {$x + $half}] [expr {$y + $end}]]
      } elseif {$x == $last_x} {
        set box [list [expr {$x - $half}] [expr {$y - $end}] [expr {$x + $half}] [expr {$last_y + $begin}]]
      } elseif {$y == $last_y && $x >= $last_x} {
        set box [list [expr {$last_x - $begin}] [expr {$y - $half}] [expr {$x + $end}] [expr {$y + $half}]]
      } elseif {$y == $last_y} {
        set box [list [expr {$x - $end}] [expr {$y - $half}] [expr {$last_x + $begin}] [expr {$y + $half}]]
      } else {
        error "eco route: net [$net getName] has a diagonal segment at ($last_x $last_y) ($x $y)"
      }
      freeze_box $swire $layer {*}$box
      if {$rule_width && [dict exists $keepout [$layer getName]]} {
        keep_out $layer $box [dict get $keepout [$layer getName]]
      }
      incr count
      lassign [list $x $y $extension $has_extension] last_x last_y last_extension last_has_extension
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      if {$points == 0} {
        error "eco route: net [$net getName] has a via without a point"
      }
      if {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      odb::dbSBox_create $swire $via $last_x $last_y STRIPE
      incr count
      set layer [$decoder getLayer]
      if {!$rule_width} {
        set half [expr {[$layer getWidth] / 2}]
      }
      set last_has_extension 0
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      lassign [$decoder getRect] x1 y1 x2 y2
      freeze_box $swire $layer [expr {$last_x + $x1}] [expr {$last_y + $y1}] [expr {$last_x + $x2}] [expr {$last_y + $y2}]
      incr count
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  return $count
}

set frozen_nets 0
set frozen_shapes 0
set keepouts {}
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr frozen_shapes [freeze_wire $net]
    incr frozen_nets
  } else {
    # Nets without wiring are made special too, so that the routers leave them as they are
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted [$net getName]
    }
    $net setSpecial
  }
}
$decoder -delete
puts "eco route: [dict size $eco_nets] nets to route, $frozen_nets nets frozen with $frozen_shapes shapes,\
  [llength $keepouts] obstructions beside rule wires"
if {[llength $unrouted] > 0} {
  error "eco route: [llength $unrouted] nets with two or more pins have no wiring and are not listed\
    (first: [lrange $unrouted 0 9])"
}

# Global route with the flow's layers and adjustments
# The frozen wiring counts as full usage of its gcells, so global routing can report congestion
# where the detailed router still finds tracks. It goes on, and the design-rule check after
# detailed routing decides.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-[lindex [split $signal_layers -] 1] 0.15
set output_root [file rootname $::env(ECO_DEF_OUT)]
global_route -congestion_report_file ${output_root}_congestion.rpt -allow_congestion

# Detailed route
# The router's own count includes the obstructions, which overlap their wires by design. They are
# taken out once the wires are down, and the whole layout is then checked again.
set drc_report ${output_root}_drc.rpt
file delete $drc_report
# A listed pin that frozen metal shuts in stops the router (DRT-0073, and DRT-1231 in a later pass),
# where a whole reroute would have moved the neighbours away. Only listing those neighbours too
# clears it, at the cost of their wiring.
if {[catch {detailed_route -output_drc ${output_root}_router_drc.rpt -droute_end_iter 64} message]} {
  error "eco route: detailed routing stopped: $message"
}
puts "eco route: router's count [detailed_route_num_drvs] with the obstructions"
foreach obstruction $keepouts {
  odb::dbObstruction_destroy $obstruction
}
drt::check_drc -output_file $drc_report
write_def ${output_root}_unchecked.def

# Result
# The DEF takes its final name only once these checks pass, so that make never sees a failed
# route as done.
if {![file exists $drc_report]} {
  error "eco route: the design-rule check wrote no report ($drc_report)"
}
set report [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
set open_nets {}
dict for {name net} $eco_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    lappend open_nets $name
  }
}
puts "eco route: $violations violations, [llength $open_nets] listed nets unrouted"
if {$violations > 0 || [llength $open_nets] > 0} {
  error "eco route: routing failed ($violations violations in $drc_report, unrouted: $open_nets)"
}
file rename -force ${output_root}_unchecked.def $::env(ECO_DEF_OUT)
