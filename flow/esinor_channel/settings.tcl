# Channel partition settings

set outline {208.224 99.360}
set utilization 0.62
set place_density 0.70
# Scan chains by clock domain: clock, first and last bit of scan_in and scan_out, and the bands of
# each chain's serpentine. Four bands keep a chain of 982 flops in a 5.8 um stripe shortest.
set scan_chains {{clk 0 16 4}}
set first_stage_pattern {*meta_q*}
set asynchronous_inputs {}

# Floorplan
# Rows stop this far beside and above or below each macro.
set macro_halo {2.16 1.08}
set pin_sides {
  left {clk rst_sync_n rst_n channel_index* req_* credit_return* scan_* test_mode}
  right {axi_* rsp_*}
  top {cfg_in_*}
  bottom {cfg_out_*}
}

# Ring output registers
# cfg_out leaves on the south edge at the west end, and its budget leaves about 180 ps inside the
# channel. Left to the placer, the outgoing registers spread up to 170 um from their pins and
# the port missed setup by 32 ps, so they stay in a box under the pins, west of the south
# metadata macro.
set placement_regions {ring_out {u_meta.u_regs.u_node.outgoing_*} {2.2 0.0 21.6 16.2}}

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
