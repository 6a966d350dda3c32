# Global placement, scan stitching, repair and detailed placement

source [file join [file dirname [info script]] common.tcl]

# Placement regions
# A level may keep a group of registers in a box near the pins that they drive (placement_regions:
# name, instance pattern, box in um), where the port budget leaves them little time to get there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists placement_regions]} {
  foreach {name pattern box} $placement_regions {
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region $name]
    set members 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
      }
    }
    puts "placement region $name: $members instances in $box um"
    if {$members == 0} {
      error "placement region $name: no instance matches $pattern"
    }
  }
}

global_placement -timing_driven -density $place_density

source $flow_dir/scan_stitch.tcl

# Port buffers
# Every digital port gets a buffer of its own between it and the logic behind it, as sign-off's
# electrical check asks; the clock ports are left to the tree builder. Without them, 8 channel
# and 82 swizzler ports met logic directly.
buffer_ports -inputs -outputs

# Repair on placement parasitics
# The stitched scan_en net reaches every flop, and repair_design gives it its buffer tree.
estimate_parasitics -placement
repair_design
repair_setup 0
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -digits 1 -format full_clock_expanded -fields {fanout cap slew} -group_path_count 5 > $build_dir/place_paths.rpt
report_checks -path_delay max -digits 1 -format end -group_path_count 50 >> $build_dir/place_paths.rpt

write_db $build_dir/place.odb
write_def $build_dir/place.def
write_verilog $build_dir/place.v
