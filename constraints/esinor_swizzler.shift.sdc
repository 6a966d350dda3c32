# Esinor swizzler partition, scan shift mode (ps, fF)
# Budgets of the worst context at the top (Port budgets, Swizzler).

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan controls
# Shift mode: every scan flop takes SI and every clock gate is held open through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# Timing views are written without input drivers: the flow sets ::timing_view to leave them out.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Reset and stop from the top
set control [get_ports {rst_sync_n stop}]
set_input_delay {*}$core -max 150 $control
set_input_delay {*}$core -min 0 $control

# Intake, west edge
set intake_in [get_ports {dt_req0_valid dt_req0_data* dt_req1_valid dt_req1_data*}]
set intake_out [get_ports {dt_req0_ready dt_req1_ready}]
set_input_delay {*}$core -max 380 $intake_in
# The hold side allows 15 ps for the partition's clock arriving after the top's (Port budgets, Rebudget).
set_input_delay {*}$core -min -15 $intake_in
set_output_delay {*}$core -max 380 $intake_out
set_output_delay {*}$core -min -15 $intake_out

# Plane requests to the crossbar, east edge
set_output_delay {*}$core -max 550 [get_ports plane_*]
set_output_delay {*}$core -min 0 [get_ports plane_*]

# Register ring, cfg_in at the south end and cfg_out at the north end
set ring_in [get_ports {cfg_in_valid cfg_in_data* cfg_out_ready}]
set ring_out [get_ports {cfg_in_ready cfg_out_valid cfg_out_data*}]
set_input_delay {*}$core -max 320 $ring_in
set_input_delay {*}$core -min 0 $ring_in
set_output_delay {*}$core -max 650 $ring_out
set_output_delay {*}$core -min 0 $ring_out

# Scan chain
set_input_delay {*}$core -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
