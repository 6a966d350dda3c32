# Partition power grid
# M1 and M2 follow the rails, M5 and M6 straps cross the block, and the M6 straps are the supply
# pins that the top's M7 straps land on.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name block -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid block -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid block -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# A level may move the M5 straps (m5_offset) so that more of them cross a narrow macro's M4 bars.
if {![info exists m5_offset]} {
  set m5_offset 0.3
}
add_pdn_stripe -grid block -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $m5_offset
add_pdn_stripe -grid block -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid block -layers {M1 M2}
add_pdn_connect -grid block -layers {M2 M5}
add_pdn_connect -grid block -layers {M5 M6}

# SRAM supplies
# The macros' supply bars are on M4, joined from the M5 straps that pass over them.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend sram_masters [[$inst getMaster] getName]
  }
}
if {[llength $sram_masters] > 0} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells [lsort -unique $sram_masters] -halo {1.0 1.0 1.0 1.0}
  add_pdn_connect -grid sram -layers {M4 M5}
}

pdngen
