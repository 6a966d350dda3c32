# Scan flop swap
# Every plain flop becomes its scan twin of the same drive and Vt. The twin has two more pins
# than the plain flop, so dbInst swapMaster refuses it and we rebuild the instance under its own name.

set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

set plain_left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain_left
  }
}
puts "scan swap: $swapped flops swapped, $plain_left plain flops left"
if {$plain_left > 0} {
  error "scan swap left $plain_left flops without a scan twin"
}
