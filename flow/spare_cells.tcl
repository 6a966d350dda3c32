# Spare cell groups for metal-only changes

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Group lines
# A group fills two abutting rows, one line each, and every pin listed is on the tie net of its line,
# so both constants are at hand next to the gates for a change. The cells are LVT like most of the
# logic that a change would patch: RVT is 20 to 25% slower, and SLVT leaks six to ten times more
# and counts against the SLVT share, for cells that stay idle until they are used.
set spare_vt L
set spare_lines {
  low {
    nand2_0 NAND2x1 {A B}
    inv_0 INVx1 {A}
    tielo TIELOx1 {L}
    flop SDFHx1 {D SI SE CLK}
    inv_1 INVx1 {A}
    nand2_1 NAND2x1 {A B}
  }
  high {
    nor2_0 NOR2x1 {A B}
    xor2 XOR2x1 {A B}
    tiehi TIEHIx1 {H}
    ao22 AO22x1 {A1 A2 B1 B2}
    aoi22 AOI22x1 {A1 A2 B1 B2}
    nor2_1 NOR2x1 {A B}
  }
}

proc spare_master {name} {
  set master [[ord::get_db] findMaster ${name}_ASAP7_75t_$::spare_vt]
  if {$master eq "NULL"} {
    error "spare cells: no master ${name}_ASAP7_75t_$::spare_vt"
  }
  return $master
}

set line_widths {}
foreach {tie_net line} $spare_lines {
  set line_width 0
  foreach {name master pins} $line {
    incr line_width [[spare_master $master] getWidth]
  }
  lappend line_widths $line_width
}

# Free intervals of every row
# Rows already stop at macro halos. Taps, endcaps and macros take their place in the rows, and so do
# the boxes of placement regions, which are kept for the registers assigned to them.
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set core [$block getCoreArea]
set row_origin [$core yMin]
set taken [dict create]
proc spare_take {y1 y2 x1 x2} {
  set origin $::row_origin
  set height $::row_height
  for {set y [expr {$origin + (($y1 - $origin) / $height) * $height}]} {$y < $y2} {incr y $height} {
    dict lappend ::taken $y [list $x1 $x2]
  }
}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    spare_take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    spare_take [$box yMin] [$box yMax] [$box xMin] [$box xMax]
  }
}
if {[info exists placement_regions]} {
  foreach {name pattern box} $placement_regions {
    lassign [lmap value $box {expr {round($value * $dbu)}}] x1 y1 x2 y2
    spare_take $y1 $y2 $x1 $x2
  }
}

# Free pieces of one row between x1 and x2: {start end orient site origin}
proc spare_free {row x1 x2} {
  set box [$row getBBox]
  set start [expr {max($x1, [$box xMin])}]
  set end [expr {min($x2, [$box xMax])}]
  set pieces {}
  set taken {}
  if {[dict exists $::taken [$box yMin]]} {
    set taken [lsort -integer -index 0 [dict get $::taken [$box yMin]]]
  }
  foreach interval $taken {
    lassign $interval a b
    if {$b <= $start || $a >= $end} {
      continue
    }
    if {$a > $start} {
      lappend pieces [list $start $a [$row getOrient] [$box xMin]]
    }
    set start [expr {max($start, $b)}]
  }
  if {$end > $start} {
    lappend pieces [list $start $end [$row getOrient] [$box xMin]]
  }
  return $pieces
}

# Site-aligned x nearest to want for a line of this width, among the pieces: {cost x orient}
proc spare_slot {pieces width want} {
  set best {}
  foreach piece $pieces {
    lassign $piece a b orient origin
    set site $::site_width
    set low [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
    set high [expr {$origin + (($b - $width - $origin) / $site) * $site}]
    if {$high < $low} {
      continue
    }
    set x [expr {$origin + round(double($want - $origin) / $site) * $site}]
    set x [expr {min(max($x, $low), $high)}]
    set cost [expr {abs($x - $want)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $x $orient]
    }
  }
  return $best
}

# Tiles
# The core is cut evenly into tiles of at most spare_pitch on a side. Every tile with at least
# spare_min_area of free rows gets one group, in the two abutting rows nearest its centre.
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {int(ceil(double($core_width) / $dbu / $spare_pitch - 1e-9))}]
set tile_rows [expr {int(ceil(double($core_height) / $dbu / $spare_pitch - 1e-9))}]
set min_area [expr {$spare_min_area * $dbu * $dbu}]

set groups 0
set spare_count 0
set spare_area 0
set empty_tiles 0
for {set column 0} {$column < $columns} {incr column} {
  for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    set x1 [expr {[$core xMin] + ($column * $core_width) / $columns}]
    set x2 [expr {[$core xMin] + (($column + 1) * $core_width) / $columns}]
    set y1 [expr {[$core yMin] + ($tile_row * $core_height) / $tile_rows}]
    set y2 [expr {[$core yMin] + (($tile_row + 1) * $core_height) / $tile_rows}]
    set centre_x [expr {($x1 + $x2) / 2}]
    set centre_y [expr {($y1 + $y2) / 2}]

    # Free pieces of the rows that lie wholly in the tile, by row bottom
    set free [dict create]
    set area 0
    foreach row $rows {
      set box [$row getBBox]
      if {[$box yMin] < $y1 || [$box yMax] > $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
        continue
      }
      foreach piece [spare_free $row $x1 $x2] {
        dict lappend free [$box yMin] $piece
        incr area [expr {([lindex $piece 1] - [lindex $piece 0]) * $row_height}]
      }
    }
    if {$area < $min_area} {
      incr empty_tiles
      continue
    }

    # Two abutting rows nearest the centre
    set best {}
    dict for {y pieces} $free {
      set upper [expr {$y + $row_height}]
      if {![dict exists $free $upper]} {
        continue
      }
      set cost [expr {abs($upper - $centre_y)}]
      set slots {}
      foreach line_width $line_widths row_y [list $y $upper] {
        set slot [spare_slot [dict get $free $row_y] $line_width [expr {$centre_x - $line_width / 2}]]
        if {$slot eq ""} {
          set cost ""
          break
        }
        set cost [expr {$cost + [lindex $slot 0]}]
        lappend slots [list $row_y {*}[lrange $slot 1 2]]
      }
      if {$cost ne "" && ($best eq "" || $cost < [lindex $best 0])} {
        set best [list $cost $slots]
      }
    }
    set tile x${column}y${tile_row}
    if {$best eq ""} {
      error [format "spare cells: tile %s has %.1f um2 of free rows but no two abutting rows with room for a group" \
        $tile [expr {double($area) / $dbu / $dbu}]]
    }

    # Cells, ties and tie nets
    # The cells are FIRM, so placement, repair and fill leave them where they are, and all but the
    # flop are dont_touch, as are the tie nets, so repair never resizes, removes or buffers them. The
    # flop stays free because the tree builder stops on a dont_touch flop (ODB-0370). Its clock pin
    # is on the low tie, so it has no clock and ends no timed path.
    foreach {tie_net line} $spare_lines slot [lindex $best 1] {
      lassign $slot row_y x orient
      set net [odb::dbNet_create $block spare_${tile}_$tie_net]
      foreach {name master pins} $line {
        set inst [odb::dbInst_create $block [spare_master $master] spare_${tile}_$name]
        foreach pin $pins {
          [$inst findITerm $pin] connect $net
        }
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        if {![string match SDF* $master]} {
          $inst setDoNotTouch 1
        }
        set cell_width [[$inst getMaster] getWidth]
        spare_take $row_y [expr {$row_y + $row_height}] $x [expr {$x + $cell_width}]
        incr x $cell_width
        incr spare_count
        incr spare_area [expr {$cell_width * $row_height}]
      }
      $net setDoNotTouch 1
    }
    incr groups
  }
}

puts [format "spare cells: %d groups in %d x %d tiles of %.3f x %.3f um (%d without free rows), %d cells, %.1f um2" \
  $groups $columns $tile_rows [expr {double($core_width) / $columns / $dbu}] [expr {double($core_height) / $tile_rows / $dbu}] \
  $empty_tiles $spare_count [expr {double($spare_area) / $dbu / $dbu}]]
if {$groups == 0} {
  error "spare cells: no tile holds a group"
}
