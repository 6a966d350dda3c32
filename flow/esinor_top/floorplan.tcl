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
# Rows stop one edge gap short of every partition, which also clears the plain channels and the
# wiring gaps at the west and east die edges of all rows.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]

source $flow_dir/pdn_top.tcl

# Pins
# A port wired straight to a partition pin takes that pin's height and layer on the facing die edge, so
# its wire crosses the edge gap in a straight line: intake on the west edge, each channel's AXI and rsp
# ports on the east edge beside that channel. Ring ports, clocks and resets go on the north edge and scan
# on the south, where the pin placer puts them. The straight wires are kept from repair, since the gaps
# hold no rows and a buffer would pull its wire into the strip.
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

set aligned 0
foreach side {left right} {
  set edge_x [expr {$side eq "left" ? 0.0 : $die_width}]
  foreach port [port_names [dict get $pin_sides $side]] {
    set pin [facing_partition_pin $port]
    if {$pin eq ""} {
      continue
    }
    lassign $pin layer x1 y1 x2 y2
    place_pin -pin_name $port -layer $layer -location "$edge_x [expr {($y1 + $y2) / 2.0 / $dbu}]" -force_to_die_boundary
    [[$block findBTerm $port] getNet] setDoNotTouch 1
    incr aligned
  }
}
puts "pins: $aligned ports aligned with partition pins"

set swizzler_top [expr {$swizzler_y + $swizzler_height}]
set_io_pin_constraint -region left:$swizzler_y-$swizzler_top -pin_names [port_names [dict get $pin_sides left]]
set_io_pin_constraint -region top:* -pin_names [port_names [dict get $pin_sides top]]
set_io_pin_constraint -region bottom:* -pin_names [port_names [dict get $pin_sides bottom]]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
