# Standard-cell and macro area of the scan netlist

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline at the start utilization
# Height snaps to 4.32 um, the common grid of rows and M4 tracks, so that the rows fill the core and
# a macro flush with the north edge keeps its pins on track. Width follows the snapped height to hold
# the utilization and is rounded to the nearer line of the 0.432 um grid of sites and M5 tracks.
# Of the two heights on either side, the one whose outline keeps the plan's aspect better is taken.
# Rounding both up instead cost a narrow block over a point of utilization.
proc size_outline {cell_area macro_area utilization aspect {least_height 0.0}} {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set height [expr {max(sqrt($core_area / $aspect), $least_height)}]
  set best {}
  foreach snapped [list [expr {floor($height / 4.32) * 4.32}] [expr {ceil($height / 4.32) * 4.32}]] {
    if {$snapped < $least_height || $snapped <= 0.0} {
      continue
    }
    set width [expr {round($core_area / $snapped / 0.432) * 0.432}]
    set error [expr {abs(log($width / $snapped / $aspect))}]
    if {$best eq "" || $error < [lindex $best 2]} {
      set best [list $width $snapped $error]
    }
  }
  return [lrange $best 0 1]
}
