name,figure,value
esinor_swizzler,bench_bucket_wait_cycles,258
esinor_swizzler,bench_bucket_write_wait_cycles,267
esinor_swizzler,bench_clear_then_read_quads_per_cycle,0.96
esinor_swizzler,bench_closed_row_wait_cycles,105
esinor_swizzler,bench_expansion_quads_per_cycle,0.21
esinor_swizzler,bench_hotspot_quads_per_cycle,0.512
esinor_swizzler,bench_issue_per_cycle,1
esinor_swizzler,bench_latency_cycles,10
esinor_swizzler,bench_quads_per_cycle,2
esinor_swizzler,bench_random_quads_per_cycle,0.962
esinor_swizzler,bench_tile_one_channel_quads_per_cycle,0.515
esinor_swizzler,bench_tile_two_channels_quads_per_cycle,1.026
esinor_swizzler,bench_w_latency_cycles,12
esinor_swizzler,cell_area_um2,4734.55
esinor_swizzler,core_area_um2,6091.41
esinor_swizzler,die_area_um2,6091.41
esinor_swizzler,excepted_endpoints,0
esinor_swizzler,exceptions,2
esinor_swizzler,hold_slack_ns,0.00917
esinor_swizzler,period_ns,0.8333
esinor_swizzler,power_mw,15.184
esinor_swizzler,setup_slack_ns,0.014833
esinor_swizzler,synth_cells,21057
esinor_swizzler,timed_endpoints,31976
esinor_swizzler,wire_length_um,170862
