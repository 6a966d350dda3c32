name,figure,value
esinor_channel,bench_bucket_wait_cycles,298
esinor_channel,bench_bucket_write_wait_cycles,267
esinor_channel,bench_clear_then_read_quads_per_cycle,0.96
esinor_channel,bench_closed_row_wait_cycles,105
esinor_channel,bench_expansion_quads_per_cycle,0.235
esinor_channel,bench_hotspot_quads_per_cycle,0.512
esinor_channel,bench_issue_per_cycle,1
esinor_channel,bench_latency_cycles,10
esinor_channel,bench_quads_per_cycle,2
esinor_channel,bench_random_quads_per_cycle,1.089
esinor_channel,bench_tile_one_channel_quads_per_cycle,0.515
esinor_channel,bench_tile_two_channels_quads_per_cycle,1.026
esinor_channel,bench_w_latency_cycles,12
esinor_channel,cell_area_um2,11931.1
esinor_channel,core_area_um2,20689.1
esinor_channel,die_area_um2,20689.1
esinor_channel,excepted_endpoints,0
esinor_channel,exceptions,2
esinor_channel,hold_slack_ns,0.006105
esinor_channel,period_ns,0.8333
esinor_channel,power_mw,53.8615
esinor_channel,setup_slack_ns,0.015951
esinor_channel,synth_cells,57643
esinor_channel,timed_endpoints,73562
esinor_channel,wire_length_um,575631
esinor_swizzler,bench_bucket_wait_cycles,298
esinor_swizzler,bench_bucket_write_wait_cycles,267
esinor_swizzler,bench_clear_then_read_quads_per_cycle,0.96
esinor_swizzler,bench_closed_row_wait_cycles,105
esinor_swizzler,bench_expansion_quads_per_cycle,0.235
esinor_swizzler,bench_hotspot_quads_per_cycle,0.512
esinor_swizzler,bench_issue_per_cycle,1
esinor_swizzler,bench_latency_cycles,10
esinor_swizzler,bench_quads_per_cycle,2
esinor_swizzler,bench_random_quads_per_cycle,1.089
esinor_swizzler,bench_tile_one_channel_quads_per_cycle,0.515
esinor_swizzler,bench_tile_two_channels_quads_per_cycle,1.026
esinor_swizzler,bench_w_latency_cycles,12
esinor_swizzler,cell_area_um2,4565.01
esinor_swizzler,core_area_um2,6091.41
esinor_swizzler,die_area_um2,6091.41
esinor_swizzler,excepted_endpoints,0
esinor_swizzler,exceptions,2
esinor_swizzler,hold_slack_ns,0.006556
esinor_swizzler,period_ns,0.8333
esinor_swizzler,power_mw,14.7369
esinor_swizzler,setup_slack_ns,0.026121
esinor_swizzler,synth_cells,20814
esinor_swizzler,timed_endpoints,31976
esinor_swizzler,wire_length_um,168851
esinor_top,bench_bucket_wait_cycles,298
esinor_top,bench_bucket_write_wait_cycles,267
esinor_top,bench_clear_then_read_quads_per_cycle,0.96
esinor_top,bench_closed_row_wait_cycles,105
esinor_top,bench_expansion_quads_per_cycle,0.235
esinor_top,bench_hotspot_quads_per_cycle,0.512
esinor_top,bench_issue_per_cycle,1
esinor_top,bench_latency_cycles,10
esinor_top,bench_quads_per_cycle,2
esinor_top,bench_random_quads_per_cycle,1.089
esinor_top,bench_tile_one_channel_quads_per_cycle,0.515
esinor_top,bench_tile_two_channels_quads_per_cycle,1.026
esinor_top,bench_w_latency_cycles,12
esinor_top,cell_area_um2,5963.54
esinor_top,core_area_um2,123023
esinor_top,die_area_um2,123023
esinor_top,excepted_endpoints,552
esinor_top,exceptions,16
esinor_top,hold_slack_ns,0.006311
esinor_top,max_delays_ns,5.6
esinor_top,period_ns,0.8333
esinor_top,power_mw,242.452
esinor_top,setup_slack_ns,0.015663
esinor_top,synth_cells,22563
esinor_top,timed_endpoints,49942
esinor_top,wire_length_um,414436
