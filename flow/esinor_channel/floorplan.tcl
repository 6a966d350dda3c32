# Channel partition floorplan

source [file join [file dirname [info script]] .. common.tcl]
source $flow_dir/scan_swap.tcl
source $flow_dir/outline.tcl

# Outline
# The outline is frozen at 208.224 x 99.360 um. It holds both metadata macros with 10 um between
# them, and four channels stack on the east edge of the die.
set meta_height 42.0
lassign $outline width height
puts [format "outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, start utilization %.3f" \
  $cell_area $macro_area $width $height [expr {($cell_area + $macro_area) / ($width * $height)}]]
initialize_floorplan -die_area "0 0 $width $height" -core_area "0 0 $width $height" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
set_level_layers

# Metadata macros
# Both ways stand near the insert logic on the west side, one flush with the north edge and one
# with the south edge, pins facing west to the input register and tag compare.
set meta_x 24.0
set meta_macros [lsort [get_cells -filter "ref_name == fakeram_256x64"]]
lassign $meta_macros meta_north meta_south
place_macro -macro_name [get_full_name $meta_north] -location "$meta_x [expr {$height - $meta_height}]" -orientation R0
place_macro -macro_name [get_full_name $meta_south] -location "$meta_x 0" -orientation R0

# Payload macros
# The two halves of each payload row stand near the east corners, flush with the north and south edges
# and upright, pins facing west to the W queue and the W register. Mirrored copies left the router with
# spacing markers at every pin. A 4.32 um strip stays free between them and the east edge, so that the
# AXI and rsp pins in front of them can use M4 as well as M6.
set payload_width 8.36
set payload_height 33.6
set payload_gap 4.32
set payload_macros [lsort [get_cells -filter "ref_name == fakeregfile_128x64"]]
lassign $payload_macros payload_north payload_south
set payload_x [expr {$width - $payload_gap - $payload_width}]
place_macro -macro_name [get_full_name $payload_north] -location "$payload_x [expr {$height - $payload_height}]" -orientation R0
place_macro -macro_name [get_full_name $payload_south] -location "$payload_x 0" -orientation R0

# M5 straps
# A payload macro is 8.36 um wide, so at the 5.4 um pitch of the straps only one of them may
# cross its M4 supply bars, and the first sign-off run read 1.17% of static drop there (the
# channel's share is 1.0%). The straps are set so that two cross each payload macro, 1.0 um and
# 6.4 um from its west edge.
set m5_offset [expr {fmod($payload_x + 1.0, 5.4)}]
puts [format "M5 straps: offset %.3f um, over the payload macros at x %.3f and %.3f um" \
  $m5_offset [expr {$payload_x + 1.0}] [expr {$payload_x + 6.4}]]

# Taps and keep-outs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1]
source $flow_dir/spare_cells.tcl

source $flow_dir/pdn_block.tcl

# Pins
# Requests, credits, clock, reset and scan face the top's strip on the west edge, AXI and rsp the
# fabric on the east edge. The ring enters on the north edge and leaves on the south edge at the same
# x, so it runs straight down the stack of channels. Scan pins go first, each beside its chain's stripe.
place_ring_pins $height
set scan_pins [place_scan_pins left]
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
