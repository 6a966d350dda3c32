name,figure,value
esinor_channel,bench_bucket_wait_cycles,298
esinor_channel,bench_bucket_write_wait_cycles,267
esinor_channel,bench_clear_then_read_quads_per_cycle,1.444
esinor_channel,bench_closed_row_wait_cycles,105
esinor_channel,bench_expansion_quads_per_cycle,0.245
esinor_channel,bench_hotspot_quads_per_cycle,0.512
esinor_channel,bench_issue_per_cycle,1
esinor_channel,bench_latency_cycles,10
esinor_channel,bench_quads_per_cycle,2
esinor_channel,bench_random_quads_per_cycle,1.099
esinor_channel,bench_tile_one_channel_quads_per_cycle,0.515
esinor_channel,bench_tile_two_channels_quads_per_cycle,1.026
esinor_channel,bench_w_latency_cycles,12
esinor_channel,cell_area_um2,11993.1
esinor_channel,core_area_um2,20689.1
esinor_channel,die_area_um2,20689.1
esinor_channel,excepted_endpoints,12
esinor_channel,exceptions,6
esinor_channel,hold_slack_ns,0.00618
esinor_channel,max_delays_ns,0.695
esinor_channel,period_ns,0.8333
esinor_channel,power_mw,54.4072
esinor_channel,setup_slack_ns,0.012504
esinor_channel,synth_cells,58056
esinor_channel,timed_endpoints,73810
esinor_channel,wire_length_um,600407
esinor_channel_eco,bench_bucket_wait_cycles,298
esinor_channel_eco,bench_bucket_write_wait_cycles,267
esinor_channel_eco,bench_clear_then_read_quads_per_cycle,1.444
esinor_channel_eco,bench_closed_row_wait_cycles,105
esinor_channel_eco,bench_expansion_quads_per_cycle,0.215
esinor_channel_eco,bench_hotspot_quads_per_cycle,0.512
esinor_channel_eco,bench_issue_per_cycle,1
esinor_channel_eco,bench_latency_cycles,10
esinor_channel_eco,bench_quads_per_cycle,2
esinor_channel_eco,bench_random_quads_per_cycle,1.014
esinor_channel_eco,bench_tile_one_channel_quads_per_cycle,0.515
esinor_channel_eco,bench_tile_two_channels_quads_per_cycle,1.026
esinor_channel_eco,bench_w_latency_cycles,12
esinor_channel_eco,cell_area_um2,11874.1
esinor_channel_eco,core_area_um2,20689.1
esinor_channel_eco,die_area_um2,20689.1
esinor_channel_eco,excepted_endpoints,0
esinor_channel_eco,exceptions,2
esinor_channel_eco,hold_slack_ns,0.007044
esinor_channel_eco,period_ns,0.8333
esinor_channel_eco,power_mw,53.0884
esinor_channel_eco,setup_slack_ns,0.029612
esinor_channel_eco,synth_cells,56530
esinor_channel_eco,timed_endpoints,73598
esinor_channel_eco,wire_length_um,611200
esinor_swizzler,bench_bucket_wait_cycles,298
esinor_swizzler,bench_bucket_write_wait_cycles,267
esinor_swizzler,bench_clear_then_read_quads_per_cycle,1.444
esinor_swizzler,bench_closed_row_wait_cycles,105
esinor_swizzler,bench_expansion_quads_per_cycle,0.245
esinor_swizzler,bench_hotspot_quads_per_cycle,0.512
esinor_swizzler,bench_issue_per_cycle,1
esinor_swizzler,bench_latency_cycles,10
esinor_swizzler,bench_quads_per_cycle,2
esinor_swizzler,bench_random_quads_per_cycle,1.099
esinor_swizzler,bench_tile_one_channel_quads_per_cycle,0.515
esinor_swizzler,bench_tile_two_channels_quads_per_cycle,1.026
esinor_swizzler,bench_w_latency_cycles,12
esinor_swizzler,cell_area_um2,4526.75
esinor_swizzler,core_area_um2,6091.41
esinor_swizzler,die_area_um2,6091.41
esinor_swizzler,excepted_endpoints,0
esinor_swizzler,exceptions,2
esinor_swizzler,hold_slack_ns,0.006355
esinor_swizzler,period_ns,0.8333
esinor_swizzler,power_mw,14.6895
esinor_swizzler,setup_slack_ns,0.010846
esinor_swizzler,synth_cells,20711
esinor_swizzler,timed_endpoints,31988
esinor_swizzler,wire_length_um,163119
esinor_top,bench_bucket_wait_cycles,298
esinor_top,bench_bucket_write_wait_cycles,267
esinor_top,bench_clear_then_read_quads_per_cycle,1.444
esinor_top,bench_closed_row_wait_cycles,105
esinor_top,bench_expansion_quads_per_cycle,0.245
esinor_top,bench_hotspot_quads_per_cycle,0.512
esinor_top,bench_issue_per_cycle,1
esinor_top,bench_latency_cycles,10
esinor_top,bench_quads_per_cycle,2
esinor_top,bench_random_quads_per_cycle,1.099
esinor_top,bench_tile_one_channel_quads_per_cycle,0.515
esinor_top,bench_tile_two_channels_quads_per_cycle,1.026
esinor_top,bench_w_latency_cycles,12
esinor_top,cell_area_um2,6107.14
esinor_top,core_area_um2,123023
esinor_top,die_area_um2,123023
esinor_top,excepted_endpoints,624
esinor_top,exceptions,18
esinor_top,hold_slack_ns,0.008404
esinor_top,max_delays_ns,6.445
esinor_top,period_ns,0.8333
esinor_top,power_mw,245.275
esinor_top,setup_slack_ns,0.0069
esinor_top,synth_cells,22564
esinor_top,timed_endpoints,50238
esinor_top,wire_length_um,467850
esinor_top_eco,bench_bucket_wait_cycles,298
esinor_top_eco,bench_bucket_write_wait_cycles,267
esinor_top_eco,bench_clear_then_read_quads_per_cycle,1.444
esinor_top_eco,bench_closed_row_wait_cycles,105
esinor_top_eco,bench_expansion_quads_per_cycle,0.215
esinor_top_eco,bench_hotspot_quads_per_cycle,0.512
esinor_top_eco,bench_issue_per_cycle,1
esinor_top_eco,bench_latency_cycles,10
esinor_top_eco,bench_quads_per_cycle,2
esinor_top_eco,bench_random_quads_per_cycle,1.014
esinor_top_eco,bench_tile_one_channel_quads_per_cycle,0.515
esinor_top_eco,bench_tile_two_channels_quads_per_cycle,1.026
esinor_top_eco,bench_w_latency_cycles,12
esinor_top_eco,cell_area_um2,6151.97
esinor_top_eco,core_area_um2,123023
esinor_top_eco,die_area_um2,123023
esinor_top_eco,excepted_endpoints,552
esinor_top_eco,exceptions,16
esinor_top_eco,hold_slack_ns,0.007603
esinor_top_eco,max_delays_ns,5.6
esinor_top_eco,period_ns,0.8333
esinor_top_eco,power_mw,240.134
esinor_top_eco,setup_slack_ns,0.025792
esinor_top_eco,synth_cells,22566
esinor_top_eco,timed_endpoints,50238
esinor_top_eco,wire_length_um,492146
