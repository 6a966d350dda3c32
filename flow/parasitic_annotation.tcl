# Drivers of loaded nets that carry no extracted parasitics
# A driver whose net has no load (an unused adder carry, say) has no wire to extract, so it is left out.
proc unannotated_loaded_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found \d+ partially unannotated drivers\.(.*)$} $text -> count listed partial]} {
    error "cannot read the parasitic annotation report"
  }
  set drivers [regexp -all -inline {\S+} "$listed $partial"]
  if {[llength $drivers] < $count} {
    error "the parasitic annotation report lists [llength $drivers] of $count drivers"
  }
  set loaded {}
  foreach name $drivers {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "unannotated driver $name is not in the design"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] + [llength $outputs] > 0} {
      lappend loaded $name
    }
  }
  return $loaded
}
