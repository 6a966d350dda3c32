# Synthesis of one level with gatesyn: gatesyn tools/synth.tcl
# The level comes from the environment that tools/tools.mk exports.

proc required {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top [required SYNTH_TOP]
set out [required SYNTH_OUT]
set sdc [required SYNTH_SDC]
file mkdir $out

set_thread_count [required SYNTH_THREADS]

# Libraries: slow corner, three threshold flavours, macros last
read_liberty [required SYNTH_CELL_LIBS]
read_liberty [required SYNTH_MACRO_LIBS]
read_lef [required SYNTH_LEFS]

# Scan-ready cells only
# Every flop must have a scan twin for the swap after the floorplan (DFFHQNx1-3 to SDFHx1-3).
# DFFHQx4 has none, and the asynchronous, falling-edge and latch cells have no place in this design.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
set clock_gate [required SYNTH_CLOCK_GATE]
unset_dont_use $clock_gate

# Sources
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach block $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $block }
}
read_rtl -top $top -unit_per_file {*}$boxes {*}[required SYNTH_FILES]

# Register and reset settings
# Registers keep their names and polarity so that sign-off's register-by-register RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {[info exists ::env(SYNTH_RESETS)] && $::env(SYNTH_RESETS) ne ""} {
    set_reset_inputs $::env(SYNTH_RESETS)
}

# Clock gates from the ICG with its test enable
# gatesyn ties SE of the gates it infers to 0, so the scan step joins every such pin to scan_en.
if {[required SYNTH_GATING] ne "off"} {
    set_clock_gating -cells $clock_gate -min_bits [required SYNTH_GATING]
}

# Constraints of the functional mode
read_sdc -read_dir [required SIGNOFF_SDC_DIR] $sdc

synthesize -effort [required SYNTH_EFFORT] -stages $out/stages

# Netlist and reports
write_netlist [required SYNTH_NETLIST]
write_hints $out/hints
write_register_record $out/registers.tsv
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks -path_count 5 > $out/paths.txt
report_check_types -violators > $out/electrical.txt
