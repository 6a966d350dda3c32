# Final database, netlist and DEF, then timing on extracted parasitics

source [file join [file dirname [info script]] common.tcl]
set_propagated_clock [all_clocks]

# The database and DEF are written before extraction, which drops the router's patches.
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# The timer sees the extraction once it is read back as SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1
report_checks -path_delay max -digits 1 -format full_clock_expanded -group_path_count 5 > $build_dir/final_paths.rpt
report_checks -path_delay min -digits 1 -format full_clock_expanded -group_path_count 5 >> $build_dir/final_paths.rpt
