# Swizzler partition settings

set outline {27.648 220.320}
set utilization 0.68
set place_density 0.75
# Scan chains by clock domain: clock, first and last bit of scan_in and scan_out, and the bands of
# each chain's serpentine. Twenty bands keep a chain of 1,000 flops in a 31 um stripe shortest.
set scan_chains {{clk 0 6 20}}
set first_stage_pattern {*meta_q*}
set asynchronous_inputs {}

# Floorplan
set pin_sides {
  left {dt_req*}
  right {clk rst_sync_n stop plane_* scan_* test_mode}
  bottom {cfg_in_*}
  top {cfg_out_*}
}

# Spare cells
# A group for metal-only changes goes in every tile of at most this pitch (um) that holds at least
# spare_min_area (um2) of free rows.
set spare_pitch 30.0
set spare_min_area 30.0

# Routing layers
# M7 stays free for the top, and M8 and M9 carry power alone.
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M6

# Hold repair
# Margins after the tree, at global route and on the extraction, as the specification derives them
# (Hold margins of the layout). Chains are ordered by leaf of the tree, and the kit's hold delay
# cells serve hold repair, because they take fewer cells for the same delay and route clean here.
set hold_margins {-0.1 -0.1 1}
set scan_restitch 1
set hold_delay_cells 1
