# Top level settings

set die_size {276.480 444.960}
set place_density 0.60
# Scan chains by clock domain: clock, first and last bit of scan_in and scan_out, and the bands of
# each chain's serpentine. The top's chains run in columns up from the scan ports on the south edge
# and back, two bands each. The partitions' chains take the bits from 10 on.
set scan_chains {{clk 0 8 2} {ring_clk 9 9 2}}
set first_stage_pattern {*meta_q*}
set asynchronous_inputs {rst_n ring_rst_n}

# Routing layers
# The top routes on M7 only over the partitions. M8 and M9 carry power alone.
set signal_layers M2-M7
set clock_layers M4-M7

# Floorplan
# Rows stop 4 um short of every partition, which leaves the plain channels free. The edge gaps get
# rows of their own for the port buffers in the floorplan.
set macro_halo {4.0 4.0}
set pin_sides {
  left {dt_req*}
  right {axi* rsp*}
  top {ring_in_* ring_out_* clk rst_n ring_clk ring_rst_n}
  bottom {scan_en test_mode scan_in* scan_out*}
}

# Spare cells
# A group for metal-only changes goes in every tile of at most this pitch (um) that holds at least
# spare_min_area (um2) of free rows.
set spare_pitch 30.0
set spare_min_area 30.0

# Hold repair
# Margins after the tree, at global route and on the extraction, as the specification derives them
# (Hold margins of the layout). Chains are ordered by leaf of the tree, and the kit's hold delay
# cells serve hold repair, because they take fewer cells for the same delay and route clean here.
set hold_margins {-0.1 -0.1 3}
set scan_restitch 1
set hold_delay_cells 1

# Channel clock pins
# With the crossbar's clock gates, the top's registers are clocked about 16 ps earlier against the
# channels' clock pins, and the AXI inputs into the channels missed hold by 1.3 ps, which the repair
# could not mend. The buffer ahead of each channel's clock pin is left out: that gives these inputs
# about 12 ps of hold, their setup keeps 16 ps, and the channels' outputs to the top keep 38 ps or more.
set channel_clock_delay 0
