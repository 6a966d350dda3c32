# Esinor channel partition, scan shift mode (ps, fF)
# One set for all four instances, with the budgets of the worst instance context (Port budgets, Channel).

# Clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so their delays take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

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

# Reset and instance index from the top
set control [get_ports {rst_sync_n channel_index*}]
set_input_delay {*}$core -max 150 $control
set_input_delay {*}$core -min 0 $control

# Raw reset
# rst_n is ARESETn of the AXI port. It only gates the three valids, so that they are low while the
# core is in reset, and it has no clock. The bound is the valids' 470 ps output budget, the 25 ps
# setup uncertainty and 200 ps from the pin through the gates.
set_max_delay 695 -from [get_ports rst_n] -to [get_ports {axi_arvalid axi_awvalid axi_wvalid}]
# When it rises the queues are still in reset and the valids stay low, so it has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

# Requests and credits, west edge
set_input_delay {*}$core -max 300 [get_ports {req_valid req_data*}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_data*}]
set_output_delay {*}$core -max 550 [get_ports credit_return*]
set_output_delay {*}$core -min 0 [get_ports credit_return*]

# AXI master and read return, east edge
set memory_in [get_ports -filter "direction == input" axi_*]
set memory_out [concat [get_ports -filter "direction == output" axi_*] [get_ports rsp_*]]
set_input_delay {*}$core -max 470 $memory_in
# The hold side allows 16 ps on inputs and 8 ps on outputs for the partition's clock arriving after the
# top's (Port budgets, Third rebudget).
set_input_delay {*}$core -min -16 $memory_in
set_output_delay {*}$core -max 470 $memory_out
set_output_delay {*}$core -min -8 $memory_out

# Register ring, cfg_in on the north edge and cfg_out on the south edge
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
