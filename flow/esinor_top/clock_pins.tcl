# Clock pins of the channels, behind the tree

source [file join [file dirname [info script]] .. common.tcl]
set_propagated_clock [all_clocks]

# The AXI inputs pass their port buffers straight into the channels, whose registers the tree clocks
# earlier than the top's own, while the input budget counts from the mean arrival at the top's
# registers. Where the top's settings ask for it (channel_clock_delay), one buffer ahead of each
# channel's clock pin gives these inputs back about 15 ps of setup. It goes in after the tree because
# the tree builder balances away any delay that it finds on a clock net.
set block [ord::get_db_block]
if {$channel_clock_delay} {
  foreach pin [get_pins u_channel*/clk] {
    set name [string map {/ _} [get_full_name $pin]]
    set buffer [insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $pin -buffer_name clkbuf_${name}_delay \
      -net_name ${name}_delayed]
    [$block findInst [get_full_name $buffer]] setDoNotTouch 1
  }
}
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_skew -digits 1

write_db $build_dir/clock_pins.odb
