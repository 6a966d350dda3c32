# Top power grid
# The top's own rows get M1 and M2 rails with M5 and M6 straps. M7 straps run over the whole die and
# land on the partitions' M6 supply pins, and an M8 and M9 mesh carries the supply from the bumps.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.416 -pitch 10.88 -offset 2.0
# M8 and M9 take the widest strap that M8 allows (2.0 um), because the kit gives them the sheet
# resistance of M7. At an 8 um pitch each 16 um bump pad lands on two straps of its rail.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 3.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Via pitches
# The stock via arrays between M6 and M7 and between M8 and M9 break the cut spacing rules of the
# kit's deck, so these cuts get wider pitches.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# The M7 straps pass over each partition and join its M6 supply pins.
set partition_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partition_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells [lsort -unique $partition_masters] -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# Wiring gaps
# The M5 and M6 straps serve the top's rows, which stop one halo short of every partition on the
# strip's side. Over the ring of that width round each partition, which takes in the plain channels,
# the straps would cover the partition pins and their way out, so temporary routing obstructions keep
# them out while the grid is built. Towards a die edge the ring ends 0.4 um beyond the partition, so
# that the edge rows there get M5 straps near the die edge (x = 0.43 and 1.68 um west, 275.64 and
# 275.83 um east) and M6 stubs from them to the M7 straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set obstructions {}
set stub_clearance [expr {round(0.4 * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
  set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]
  set ring [list [expr {max([$die xMin], [$box xMin] - $halo_x)}] [expr {max([$die yMin], [$box yMin] - $halo_y)}] \
    [expr {min([$die xMax], [$box xMax] + $halo_x)}] [expr {min([$die yMax], [$box yMax] + $halo_y)}]]
  if {[$box xMin] - [$die xMin] < 2 * $halo_x} {
    lset ring 0 [expr {[$box xMin] - $stub_clearance}]
  }
  if {[$die xMax] - [$box xMax] < 2 * $halo_x} {
    lset ring 2 [expr {[$box xMax] + $stub_clearance}]
  }
  foreach layer {M5 M6} {
    lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$ring]
  }
}

# The same keeps the straps clear of the die's edges, where the ports stand. M6 (horizontal) stays
# 2 um off the north and south edges: with the die 449.28 um tall, the last M6 strap came within
# 0.3 um of the north edge and the router shorted four ring pins to it. The M6 stubs stop 0.4 um and
# the M5 straps 0.25 um short of the west and east edges, which leaves the edge rows' strap pairs
# between the port buffers and the ports.
set band [expr {round(2.0 * $dbu)}]
set strap_clearance [expr {round(0.25 * $dbu)}]
foreach {layer edge} [list \
  M6 [list [$die xMin] [$die yMin] [expr {[$die xMin] + $stub_clearance}] [$die yMax]] \
  M6 [list [expr {[$die xMax] - $stub_clearance}] [$die yMin] [$die xMax] [$die yMax]] \
  M6 [list [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + $band}]] \
  M6 [list [$die xMin] [expr {[$die yMax] - $band}] [$die xMax] [$die yMax]] \
  M5 [list [$die xMin] [$die yMin] [expr {[$die xMin] + $strap_clearance}] [$die yMax]] \
  M5 [list [expr {[$die xMax] - $strap_clearance}] [$die yMin] [$die xMax] [$die yMax]]] {
  lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$edge]
}

pdngen

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}

# Wire resistance of M8 and M9, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
