# Scan flop swap
# Every plain flop becomes its scan twin of the same drive and Vt. The twin has two more pins
# than the plain flop, so dbInst swapMaster refuses it and we rebuild the instance under its own name.

set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]
      || [string match spare_* [$inst getName]]} {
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

# Scan pins
# Each chain of a domain gets a stripe of the rows with an equal share of their area, in bit order
# along the edge, as the stitch after global placement cuts the flops. The scan_in pin faces the
# middle of the stripe's first band and the scan_out pin the middle of its last, where the chain
# starts and ends. Each pin is held to a short stretch of the edge there, and the pin placer puts it
# on a free track in it, clear of the supply shapes. Returns the ports so held.
proc place_scan_pins {side} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set across_rows [expr {$side in {left right}}]
  set low [expr {$across_rows ? [$die yMin] : [$die xMin]}]
  set high [expr {$across_rows ? [$die yMax] : [$die xMax]}]
  set bin [expr {round(0.27 * $dbu)}]

  # Row area along the edge
  # Rows kept for port buffers (EDGE_ROW_*) take no flops.
  set area [lrepeat [expr {($high - $low + $bin - 1) / $bin}] 0.0]
  foreach row [$block getRows] {
    if {[string match EDGE_ROW_* [$row getName]]} {
      continue
    }
    set box [$row getBBox]
    if {$across_rows} {
      lassign [list [$box yMin] [$box yMax] [$box dx]] from to weight
    } else {
      lassign [list [$box xMin] [$box xMax] [$box dy]] from to weight
    }
    for {set index [expr {($from - $low) / $bin}]} {$low + $index * $bin < $to} {incr index} {
      set overlap [expr {min($to, $low + ($index + 1) * $bin) - max($from, $low + $index * $bin)}]
      lset area $index [expr {[lindex $area $index] + double($overlap) * $weight}]
    }
  }
  set total [tcl::mathop::+ {*}$area]

  set margin 3.0
  set reach 1.5
  set placed {}
  foreach domain $::scan_chains {
    lassign $domain clock first last bands
    set count [expr {$last - $first + 1}]
    for {set bit $first} {$bit <= $last} {incr bit} {
      set stripe [expr {$bit - $first}]
      set ends [list [format {scan_in[%d]} $bit] [expr {($stripe + 0.5 / $bands) / $count}] \
        [format {scan_out[%d]} $bit] [expr {($stripe + 1 - 0.5 / $bands) / $count}]]
      foreach {port share} $ends {
        set target [expr {$share * $total}]
        set sum 0.0
        set index 0
        foreach value $area {
          if {$sum + $value >= $target && $value > 0} {
            break
          }
          set sum [expr {$sum + $value}]
          incr index
        }
        set at [expr {($low + ($index + ($target - $sum) / max($value, 1e-9)) * $bin) / double($dbu)}]
        set at [expr {min(max($at, $low / double($dbu) + $margin), $high / double($dbu) - $margin)}]
        set_io_pin_constraint -region $side:[format %.3f [expr {$at - $reach}]]-[format %.3f [expr {$at + $reach}]] \
          -pin_names [list $port]
        lappend placed $port
      }
    }
  }
  puts "scan pins: [llength $placed] held to their stripes on the $side edge"
  return $placed
}
