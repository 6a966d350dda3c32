# Top level floorplan

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/scan_swap.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
lassign [master_size esinor_channel] channel_width channel_height
lassign [master_size esinor_swizzler] swizzler_width swizzler_height

# Outline
# The die is frozen at 276.480 x 444.960 um (1.61:1). Four channels stack on the east edge with
# plain channels between them, the swizzler stands on the west edge, and the strip between carries
# the top's own logic.
lassign $die_size die_width die_height
set edge_gap 4.0
set plain_channel 8.0
set stack_height [expr {4 * $channel_height + 3 * $plain_channel}]
puts [format "outline: channel %.3f x %.3f, swizzler %.3f x %.3f, die %.3f x %.3f um, strip %.3f um" \
  $channel_width $channel_height $swizzler_width $swizzler_height $die_width $die_height \
  [expr {$die_width - 2 * $edge_gap - $swizzler_width - $channel_width}]]
initialize_floorplan -die_area "0 0 $die_width $die_height" -core_area "0 0 $die_width $die_height" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_level_layers

# Partitions
# Origins snap to 0.192 um, the common grid of the M4 to M7 tracks, so that partition pins land on
# the top's tracks.
set channel_x [snap [expr {$die_width - $edge_gap - $channel_width}] 0.192]
set stack_top [snap [expr {($die_height + $stack_height) / 2.0}] 0.192]
set index 0
foreach channel [lsort -dictionary [lmap cell [get_cells -filter "ref_name == esinor_channel"] {get_full_name $cell}]] {
  set y [snap [expr {$stack_top - ($index + 1) * $channel_height - $index * $plain_channel}] 0.192]
  place_macro -macro_name $channel -location "$channel_x $y" -orientation R0
  incr index
}
set swizzler_y [snap [expr {($die_height - $swizzler_height) / 2.0}] 0.192]
set swizzler [get_full_name [get_cells -filter "ref_name == esinor_swizzler"]]
place_macro -macro_name $swizzler -location "[snap $edge_gap 0.192] $swizzler_y" -orientation R0

# Taps and keep-outs
# Rows stop one edge gap short of every partition, which also clears the plain channels.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]
source $flow_dir/spare_cells.tcl

# Edge rows
# The port buffers stand in rows of their own in the edge gaps beside the swizzler and beside the
# channel stack, 0.5 um clear of the partitions, with a tap at both ends of each row. A row is added
# only where no row of the core already reaches the die edge.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]
set clearance [expr {round(0.5 * $dbu)}]
set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
set channel_boxes [lmap cell [get_cells -filter "ref_name == esinor_channel"] {[$block findInst [get_full_name $cell]] getBBox}]
set swizzler_box [[$block findInst $swizzler] getBBox]
set stack_bottom [tcl::mathfunc::min {*}[lmap box $channel_boxes {$box yMin}]]
set stack_top [tcl::mathfunc::max {*}[lmap box $channel_boxes {$box yMax}]]
set west_end [expr {([$swizzler_box xMin] - $clearance) / $site_width * $site_width}]
set east_start [expr {([[lindex $channel_boxes 0] xMax] + $clearance + $site_width - 1) / $site_width * $site_width}]
set die [$block getDieArea]
set edge_gaps [list \
  [list 0 [expr {[$swizzler_box yMin] - $halo_y}] $west_end [expr {[$swizzler_box yMax] + $halo_y}]] \
  [list $east_start [expr {$stack_bottom - $halo_y}] [$die xMax] [expr {$stack_top + $halo_y}]]]

proc row_covers {block y x1 x2} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] < $x2 && [$box xMax] > $x1} {
      return 1
    }
  }
  return 0
}

set edge_rows 0
foreach gap $edge_gaps {
  lassign $gap x1 y1 x2 y2
  set sites [expr {($x2 - $x1) / $site_width}]
  for {set y [expr {($y1 + $row_height - 1) / $row_height * $row_height}]} {$y + $row_height <= $y2} {incr y $row_height} {
    if {[row_covers $block $y $x1 $x2]} {
      continue
    }
    set orient [expr {($y / $row_height) % 2 == 0 ? "R0" : "MX"}]
    odb::dbRow_create $block EDGE_ROW_$edge_rows $site $x1 $y $orient HORIZONTAL $sites $site_width
    foreach x [list $x1 [expr {$x1 + ($sites * $site_width) - [$tap_master getWidth]}]] {
      set tap [odb::dbInst_create $block $tap_master EDGE_TAP_${edge_rows}_$x]
      $tap setOrient $orient
      $tap setLocation $x $y
      $tap setPlacementStatus FIRM
    }
    incr edge_rows
  }
}
puts "edge rows: $edge_rows rows in the edge gaps"
if {$edge_rows == 0} {
  error "edge rows: no row was added"
}

source $flow_dir/pdn_top.tcl

# Pins
# A port wired to a partition pin takes that pin's height and layer on the facing die edge, so that its
# port buffer in the edge rows sits between the two: intake on the west edge, each channel's AXI and rsp
# ports on the east edge beside that channel. Ring ports, clocks and resets go on the north edge and scan
# on the south, where the pin placer puts them.
proc facing_partition_pin {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$iterm getBBox]
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    return [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return {}
}

set aligned {}
foreach side {left right} {
  set edge_x [expr {$side eq "left" ? 0.0 : $die_width}]
  foreach port [port_names [dict get $pin_sides $side]] {
    set pin [facing_partition_pin $port]
    if {$pin eq ""} {
      continue
    }
    lassign $pin layer x1 y1 x2 y2
    place_pin -pin_name $port -layer $layer -location "$edge_x [expr {($y1 + $y2) / 2.0 / $dbu}]" -force_to_die_boundary
    lappend aligned $port
  }
}
puts "pins: [llength $aligned] ports aligned with partition pins"

set swizzler_top [expr {$swizzler_y + $swizzler_height}]
set_io_pin_constraint -region left:$swizzler_y-$swizzler_top -pin_names [port_names [dict get $pin_sides left]]
set_io_pin_constraint -region top:* -pin_names [port_names [dict get $pin_sides top]]

# The top's own chains run in columns up from the south edge, so their scan pins stand under their
# columns. The partitions' chain ports are left to the pin placer, which puts each near the x of
# the partition pin that it feeds.
set scan_pins [place_scan_pins bottom]
set ports {}
foreach port [port_names [dict get $pin_sides bottom]] {
  if {$port ni $scan_pins} {
    lappend ports $port
  }
}
set_io_pin_constraint -region bottom:* -pin_names $ports
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0

# Port buffers
# Each aligned port gets its buffer here, in the edge row nearest its track, with the input towards
# the port and the output towards the partition. Both wires then run straight along the port's track
# on its layer, and the partition pin is reached from outside its edge, clear of the strip that the
# router keeps free of M3 and M5 there. Slots keep off the M5 straps over the rows, whose vias to the
# rails block the tracks beside them. The buffers, their places and their nets are fixed, since a
# repair cell in a gap would take the tracks of the ports beside it, and placement leaves such ports
# alone.
proc free_slot {row width next_free straps} {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set tap_width [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_R] getWidth]
  set x [expr {[$box xMin] + $tap_width + $site_width}]
  if {[dict exists $next_free [$row getName]]} {
    set x [dict get $next_free [$row getName]]
  }
  foreach strap $straps {
    lassign $strap x1 x2
    if {$x < $x2 + $site_width && $x + $width > $x1 - $site_width} {
      set x [expr {[$box xMin] + ($x2 - [$box xMin] + 2 * $site_width - 1) / $site_width * $site_width}]
    }
  }
  if {$x + $width > [$box xMax] - $tap_width - $site_width} {
    return {}
  }
  return $x
}

# Of the buffers tried on the AXI inputs, which have the least time to spare, the SLVT BUFx3 was
# the fastest.
set port_buffer_cell BUFx3_ASAP7_75t_SL
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set edge_rows [dict create]
foreach row [$block getRows] {
  if {[string match EDGE_ROW_* [$row getName]]} {
    set box [$row getBBox]
    dict set edge_rows [expr {[$box xMin] > $middle}],[expr {[$box yMin] / $row_height}] $row
  }
}

# M5 straps over the edge rows
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M5"} {
        continue
      }
      foreach gap $edge_gaps {
        if {[$sbox xMin] >= [lindex $gap 0] && [$sbox xMax] <= [lindex $gap 2]} {
          lappend straps [list [$sbox xMin] [$sbox xMax]]
          break
        }
      }
    }
  }
}
set straps [lsort -integer -index 0 -unique $straps]
puts "port buffers: edge row straps at [lmap strap $straps {expr {[lindex $strap 0] / double($dbu)}}] um"

set edge_region [odb::dbRegion_create $block edge_rows]
$edge_region setRegionType EXCLUSIVE
foreach gap $edge_gaps {
  odb::dbBox_create $edge_region {*}$gap
}
set edge_group [odb::dbGroup_create $edge_region edge_rows]

set next_free [dict create]
set farthest 0
set buffered 0
foreach port [lsort -dictionary $aligned] {
  set bterm [$block findBTerm $port]
  set port_box [$bterm getBBox]
  set track [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  set east [expr {[$port_box xMin] > $middle}]
  set direction [string tolower [$bterm getIoType]]
  set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects [get_ports $port]] \
    -buffer_name $direction -net_name ${direction}_net]
  set inst [$block findInst [get_full_name $buffer]]
  set width [[$inst getMaster] getWidth]
  incr buffered

  set best {}
  set level [expr {$track / $row_height}]
  foreach step {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6} {
    set key $east,[expr {$level + $step}]
    if {![dict exists $edge_rows $key]} {
      continue
    }
    set row [dict get $edge_rows $key]
    set x [free_slot $row $width $next_free $straps]
    if {$x ne ""} {
      set box [$row getBBox]
      set best [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $track)}] $row $x]
      break
    }
  }
  if {$best eq ""} {
    error "port buffers: no room in the edge rows for the buffer of $port"
  }
  lassign $best distance row x
  set farthest [expr {max($farthest, $distance)}]
  dict set next_free [$row getName] [expr {$x + $width + 2 * $site_width}]

  # A buffer in an R0 or MX row has its input on the west side.
  set orient [$row getOrient]
  if {($direction eq "input") == $east} {
    set orient [dict get {R0 MY MX R180} $orient]
  }
  $inst setOrient $orient
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
  $edge_group addInst $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
}
puts [format "port buffers: %d in the edge rows, the farthest %.3f um off its port's track" $buffered \
  [expr {double($farthest) / $dbu}]]

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
