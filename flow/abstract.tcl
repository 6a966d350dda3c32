# Partition views for the top from the routed block: abstract LEF, or the timing view of one corner

# A timing view session loads its own corner alone, and reads the SDC without driving cells, which
# would count the slow corner's input drive into every arc of the view.
if {$::env(VIEW) ne "lef"} {
  set ::env(CORNER) $::env(VIEW)
}
set ::timing_view 1

source [file join [file dirname [info script]] common.tcl]

if {$::env(VIEW) eq "lef"} {
  # The abstract keeps the real shapes within 1 um of the edge, so that the top's router reaches the pins
  # from outside without vias over a solid obstruction, and closes every layer further in. The shapes
  # there are not grown: grown, the wires into neighbouring pins merged into one obstruction round
  # the pins, and the top's router broke spacing to it at a few pins of every edge.
  write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $build_dir/$level.lef
} else {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/view.$::env(VIEW).spef
  read_spef $build_dir/view.$::env(VIEW).spef
  read_constraints
  write_timing_model -corner $::env(VIEW) -library_name ${level}_$::env(VIEW) -cell_name $level \
    $build_dir/$level.$::env(VIEW).lib
}
