# Global route with repair, then detailed route

source [file join [file dirname [info script]] common.tcl]
set_propagated_clock [all_clocks]

# Partition edges
# The top's vias onto partition pins inside the partition's edge shorted its supply straps there,
# and broke the cut spacing against the partition's own vias, which the abstract does not show
# (V4 and V5 in the top's whole run). So the layers that cross an edge's pin layer are kept off a
# strip from 0.5 um outside to 1 um inside every partition edge: M3 and M5 at the east and west
# edges, whose pins are on M4 and M6, and M4 and M6 at the north and south edges, whose pins are
# on M5. Each pin is then reached straight along its own track. The north and south strips stop
# 1 um short of the corners, where the side pins' tracks run. The strips are removed once the
# wires are down.
set block [ord::get_db_block]
set strip [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
set pin_strips {}
if {$level eq "esinor_top"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
      lappend pin_strips [list {M3 M5} [expr {$x2 - 2 * $strip}] $y1 [expr {$x2 + $strip}] $y2]
      lappend pin_strips [list {M3 M5} [expr {$x1 - $strip}] $y1 [expr {$x1 + 2 * $strip}] $y2]
      lappend pin_strips [list {M4 M6} [expr {$x1 + 2 * $strip}] [expr {$y1 - $strip}] [expr {$x2 - 2 * $strip}] [expr {$y1 + 2 * $strip}]]
      lappend pin_strips [list {M4 M6} [expr {$x1 + 2 * $strip}] [expr {$y2 - 2 * $strip}] [expr {$x2 - 2 * $strip}] [expr {$y2 + $strip}]]
    }
  }
}
set pin_obstructions {}
foreach strip_box $pin_strips {
  set box [lrange $strip_box 1 end]
  foreach layer [lindex $strip_box 0] {
    lappend pin_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$box]
  }
}

# Global route
# Layer adjustments leave room on the lower layers, where the pins of the cells crowd.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-[lindex [split $signal_layers -] 1] 0.15
global_route -congestion_report_file $build_dir/congestion.rpt
estimate_parasitics -global_routing
read_constraints
repair_design
repair_setup 0
repair_hold [lindex $hold_margins 1]
detailed_placement
global_route -congestion_report_file $build_dir/congestion.rpt

estimate_parasitics -global_routing
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -digits 1 -format full_clock_expanded -group_path_count 5 > $build_dir/grt_paths.rpt
write_db $build_dir/grt.odb

# Detailed route
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64

# Timing repair on extracted parasitics
# Setup can lose 10 to 15 ps from global-route estimates to extraction, so the routed database is
# repaired once more for setup and then for hold. The new and resized cells are placed and routed
# incrementally. The timer sees the extraction once it is read back as SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_setup 5
repair_hold [lindex $hold_margins 2]
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64

# Slew repair on the routed repair
# A hold buffer from the step above can drive a long wire to a macro pin, whose slew shows only once
# that wire is routed and extracted (a channel's payload SRAM inputs reached 356 ps against 320).
# The routed database is extracted again, and whatever repair_design changes is routed incrementally.
# Sign-off's extraction read that slew 4% above ours, so the repair keeps a 10% slew margin.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
global_route -start_incremental
repair_design -slew_margin 10
detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/route_drc.rpt -droute_end_iter 64

foreach obstruction $pin_obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Fillers of every Vt, so that each gap takes the implant of its neighbours
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

write_db $build_dir/route.odb
write_def $build_dir/route.def
write_verilog $build_dir/route.v

# Timing of the routed stage
# The reports above come before the last repairs. The stage ends with its own extraction, so that
# the slack check reads the state that was written.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
