# Esinor top level, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 833.3 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan controls
# Functional mode: scan flops take D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Timing views are written without input drivers: the flow sets ::timing_view to leave them out.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Intake, west edge
set intake_in [get_ports {dt_req0_valid dt_req0_data* dt_req1_valid dt_req1_data*}]
set intake_out [get_ports {dt_req0_ready dt_req1_ready}]
set_input_delay {*}$core -max 330 $intake_in
set_input_delay {*}$core -min 0 $intake_in
set_output_delay {*}$core -max 330 $intake_out
set_output_delay {*}$core -min 0 $intake_out

# AXI masters and read returns, east edge
set memory_in [get_ports -filter "direction == input" axi*]
set memory_out [concat [get_ports -filter "direction == output" axi*] [get_ports rsp*]]
set_input_delay {*}$core -max 420 $memory_in
set_input_delay {*}$core -min 0 $memory_in
set_output_delay {*}$core -max 420 $memory_out
set_output_delay {*}$core -min 0 $memory_out

# Register ring, north edge
set ring_in [get_ports {ring_in_valid ring_in_data* ring_out_ready}]
set ring_out [get_ports {ring_in_ready ring_out_valid ring_out_data*}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan chains, south edge
# The top's bus holds 85 chains, and chain 9 runs on ring_clk.
# With scan_en low the scan ports carry no data, so this mode gives them a token 100 ps. A chain runs
# from channel 0 to the south edge, and the shift mode times it at 100 MHz.
set scan_ring_in [get_ports {scan_in[9]}]
set scan_ring_out [get_ports {scan_out[9]}]
set scan_core_in_names {test_mode}
set scan_core_out_names {}
for {set chain 0} {$chain < 85} {incr chain} {
  if {$chain != 9} {
    lappend scan_core_in_names "scan_in\[$chain\]"
    lappend scan_core_out_names "scan_out\[$chain\]"
  }
}
set scan_core_in [get_ports $scan_core_in_names]
set scan_core_out [get_ports $scan_core_out_names]
set_input_delay {*}$core -max 100 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 100 $scan_core_out
set_output_delay {*}$core -min 0 $scan_core_out
set_input_delay {*}$ring -max 100 $scan_ring_in
set_input_delay {*}$ring -min 0 $scan_ring_in
set_output_delay {*}$ring -max 100 $scan_ring_out
set_output_delay {*}$ring -min 0 $scan_ring_out

# Asynchronous resets
# rst_n and ring_rst_n only reach the first stages of their two-flop synchronizers. The bound keeps the
# reset wire within one core cycle, so both domains see an edge within a predictable number of cycles.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# rst_n is also ARESETn of the AXI ports, and a gate in each channel holds their valids low with it. That
# path ends at the ports: their 420 ps output budget, the 25 ps setup uncertainty and 400 ps from the pin.
set_max_delay 845 -from [get_ports rst_n] -to [get_ports {axi*_arvalid axi*_awvalid axi*_wvalid}]
# The synchronizers resolve any arrival time, so the raw resets have no hold requirement.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Ring clock-domain crossing
# Gray pointers cross through two-flop synchronizers and FIFO words are read only after their pointer has
# crossed. Each path is bounded below one core period, so the bits of a pointer land within one cycle.
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The outbound FIFO's words reach ring_out_data through the ring-side read multiplexer, without a register of the
# ring domain. The bound adds the port's 4 ns budget, so the word still has 800 ps from its flop to the port.
set_max_delay 4800 -ignore_clock_latency -from [get_clocks clk] -to [get_ports ring_out_data*]
# Same bound for the pointers and words that go from the ring domain to the core domain.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# clk and ring_clk are asynchronous, so a crossing has no hold relation between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Same for the crossing from the ring domain to the core domain.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
