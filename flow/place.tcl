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

# Edge rows
# Rows in the die's edge gaps hold the port buffers alone. An exclusive region over them keeps the
# rest of the logic out in global placement, and takes in each port's buffer once it exists.
set edge_spans [dict create]
foreach row [$block getRows] {
  if {![string match EDGE_ROW_* [$row getName]]} {
    continue
  }
  set box [$row getBBox]
  set span [list [$box xMin] [$box xMax]]
  if {[dict exists $edge_spans $span]} {
    lassign [dict get $edge_spans $span] y1 y2
    dict set edge_spans $span [list [expr {min($y1, [$box yMin])}] [expr {max($y2, [$box yMax])}]]
  } else {
    dict set edge_spans $span [list [$box yMin] [$box yMax]]
  }
}
if {[dict size $edge_spans] > 0} {
  set edge_region [odb::dbRegion_create $block edge_rows]
  $edge_region setRegionType EXCLUSIVE
  set edge_boxes {}
  dict for {span ys} $edge_spans {
    lappend edge_boxes [list [lindex $span 0] [lindex $ys 0] [lindex $span 1] [lindex $ys 1]]
    odb::dbBox_create $edge_region [lindex $span 0] [lindex $ys 0] [lindex $span 1] [lindex $ys 1]
  }
  set edge_group [odb::dbGroup_create $edge_region edge_rows]
  puts "edge rows: exclusive region of [llength $edge_boxes] boxes"
}

global_placement -timing_driven -density $place_density

source $flow_dir/scan_stitch.tcl

# Port buffers
# Every digital port gets a buffer of its own between it and the logic behind it, as sign-off's
# electrical check asks; the clock ports are left to the tree builder. Without them, 8 channel
# and 82 swizzler ports met logic directly.
buffer_ports -inputs -outputs

# A buffer that stands at a port in an edge gap joins the edge rows' region.
if {[info exists edge_region]} {
  set members 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set port_box [$bterm getBBox]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      foreach box $edge_boxes {
        lassign $box x1 y1 x2 y2
        if {abs($x - [$port_box xMin]) < 10 * $dbu && [$port_box yMin] >= $y1 && [$port_box yMax] <= $y2} {
          $edge_group addInst $inst
          incr members
          break
        }
      }
    }
  }
  puts "edge rows: $members port buffers in the region"
}

# Repair on placement parasitics
# The stitched scan_en net reaches every flop, and repair_design gives it its buffer tree.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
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
