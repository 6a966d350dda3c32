# Swizzler partition floorplan

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/scan_swap.tcl
source $flow_dir/outline.tcl

# Outline
# A column on the west edge of the die behind the intake pins, frozen at 27.648 x 220.320 um.
lassign $outline width height
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, start utilization %.3f" \
  $cell_area $macro_area $width $height [expr {($cell_area + $macro_area) / ($width * $height)}]]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_level_layers

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R
source $flow_dir/spare_cells.tcl

source $flow_dir/pdn_block.tcl

# Pins
# Intake faces the west edge and the plane accesses face the top's strip on the east edge. The
# ring enters at the south end, from channel 3, and leaves at the north end towards the top's node.
# Scan pins go first on the east edge, each beside its chain's stripe.
place_ring_pins $height
set scan_pins [place_scan_pins right]
foreach side {left right} {
  set ports {}
  foreach port [port_names [dict get $pin_sides $side]] {
    if {$port ni $scan_pins} {
      lappend ports $port
    }
  }
  set_io_pin_constraint -region $side:* -pin_names $ports
}
place_pins -hor_layers {M4 M6} -ver_layers {M5} -corner_avoidance 1.0

write_db $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
