# Clock tree, then setup and hold repair on placement parasitics

source [file join [file dirname [info script]] common.tcl]

# Clock tree
# LVT buffers keep the insertion delay short. Skew is bounded because the sign-off holds the registers
# on port paths within 30 ps of the mean arrival.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 25
set_propagated_clock [all_clocks]

# Scan chains by leaf of the tree
if {$scan_restitch} {
  source $flow_dir/scan_restitch.tcl
} else {
  file copy -force $build_dir/scan_chains_placed.txt $build_dir/scan_chains.txt
}

# Constraints again, now that port budgets can follow the tree
set ::env(CLOCK_TREE_BUILT) 1
estimate_parasitics -placement
read_constraints

# Repair
repair_design
repair_setup 0
repair_hold [lindex $hold_margins 0]
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -digits 1 -format full_clock_expanded -group_path_count 5 > $build_dir/cts_paths.rpt
report_checks -path_delay min -digits 1 -format full_clock_expanded -group_path_count 5 >> $build_dir/cts_paths.rpt

write_db $build_dir/cts.odb
write_def $build_dir/cts.def
