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
# Width snaps to the common grid of sites and M5 tracks. Height snaps to 4.32 um, the common grid
# of rows and M4 tracks, so that the rows fill the core and a macro flush with the north edge keeps
# its pins on track. Width follows the snapped height to hold the utilization.
proc size_outline {cell_area macro_area utilization aspect {least_height 0.0}} {
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set height [expr {max(sqrt($core_area / $aspect), $least_height)}]
  set height [expr {ceil($height / 4.32) * 4.32}]
  set width [expr {ceil($core_area / $height / 0.432) * 0.432}]
  return [list $width $height]
}
