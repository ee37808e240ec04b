name,figure,value
link_sync,bench_cycles,3000
link_sync,bench_cycles_per_step,2
link_sync,bench_lane_bits_per_cycle,64
link_sync,bench_release_latency_cycles,4
link_sync,cell_area_um2,7077.83
link_sync,core_area_um2,24546.9
link_sync,die_area_um2,25939.6
link_sync,excepted_endpoints,1162
link_sync,exceptions,14
link_sync,hold_slack_ns,0.005527
link_sync,max_delays_ns,1
link_sync,period_ns,1
link_sync,power_mw,132.448
link_sync,setup_slack_ns,0.031464
link_sync,synth_cells,35586
link_sync,timed_endpoints,38339
link_sync,wire_length_um,488506
link_sync_1100,bench_cycles,3000
link_sync_1100,bench_cycles_per_step,2
link_sync_1100,bench_lane_bits_per_cycle,64
link_sync_1100,bench_release_latency_cycles,4
link_sync_1100,cell_area_um2,7112.31
link_sync_1100,core_area_um2,24546.9
link_sync_1100,die_area_um2,25939.6
link_sync_1100,excepted_endpoints,1162
link_sync_1100,exceptions,14
link_sync_1100,hold_slack_ns,0.005761
link_sync_1100,max_delays_ns,0.909
link_sync_1100,period_ns,0.909
link_sync_1100,power_mw,145.497
link_sync_1100,setup_slack_ns,0.029456
link_sync_1100,synth_cells,35910
link_sync_1100,timed_endpoints,38659
link_sync_1100,wire_length_um,512214
link_sync_1100_metal,bench_cycles,3000
link_sync_1100_metal,bench_cycles_per_step,2
link_sync_1100_metal,bench_lane_bits_per_cycle,64
link_sync_1100_metal,bench_release_latency_cycles,4
link_sync_1100_metal,cell_area_um2,7321.57
link_sync_1100_metal,core_area_um2,24546.9
link_sync_1100_metal,die_area_um2,25939.6
link_sync_1100_metal,excepted_endpoints,1162
link_sync_1100_metal,exceptions,14
link_sync_1100_metal,hold_slack_ns,0.005841
link_sync_1100_metal,max_delays_ns,0.909
link_sync_1100_metal,period_ns,0.909
link_sync_1100_metal,power_mw,145.503
link_sync_1100_metal,setup_slack_ns,0.029408
link_sync_1100_metal,synth_cells,36299
link_sync_1100_metal,timed_endpoints,38661
link_sync_1100_metal,wire_length_um,514246
link_sync_1100_spare,bench_cycles,3000
link_sync_1100_spare,bench_cycles_per_step,2
link_sync_1100_spare,bench_lane_bits_per_cycle,64
link_sync_1100_spare,bench_release_latency_cycles,4
link_sync_1100_spare,cell_area_um2,7321.57
link_sync_1100_spare,core_area_um2,24546.9
link_sync_1100_spare,die_area_um2,25939.6
link_sync_1100_spare,excepted_endpoints,1162
link_sync_1100_spare,exceptions,14
link_sync_1100_spare,hold_slack_ns,0.00579
link_sync_1100_spare,max_delays_ns,0.909
link_sync_1100_spare,period_ns,0.909
link_sync_1100_spare,power_mw,145.502
link_sync_1100_spare,setup_slack_ns,0.029408
link_sync_1100_spare,synth_cells,35910
link_sync_1100_spare,timed_endpoints,38659
link_sync_1100_spare,wire_length_um,513836
link_sync_compact,bench_cycles,3000
link_sync_compact,bench_cycles_per_step,2
link_sync_compact,bench_lane_bits_per_cycle,64
link_sync_compact,bench_release_latency_cycles,4
link_sync_compact,cell_area_um2,7342.08
link_sync_compact,core_area_um2,19461.9
link_sync_compact,die_area_um2,20736.8
link_sync_compact,excepted_endpoints,1162
link_sync_compact,exceptions,14
link_sync_compact,hold_slack_ns,0.00925
link_sync_compact,max_delays_ns,0.909
link_sync_compact,period_ns,0.909
link_sync_compact,power_mw,145.642
link_sync_compact,setup_slack_ns,0.065174
link_sync_compact,synth_cells,36299
link_sync_compact,timed_endpoints,38663
link_sync_compact,wire_length_um,482976
link_sync_eco,bench_cycles,3000
link_sync_eco,bench_cycles_per_step,2
link_sync_eco,bench_lane_bits_per_cycle,64
link_sync_eco,bench_release_latency_cycles,4
link_sync_eco,cell_area_um2,7179.44
link_sync_eco,core_area_um2,24546.9
link_sync_eco,die_area_um2,25939.6
link_sync_eco,excepted_endpoints,1162
link_sync_eco,exceptions,14
link_sync_eco,hold_slack_ns,0.004232
link_sync_eco,max_delays_ns,1
link_sync_eco,period_ns,1
link_sync_eco,power_mw,132.563
link_sync_eco,setup_slack_ns,0.031492
link_sync_eco,synth_cells,36695
link_sync_eco,timed_endpoints,38659
link_sync_eco,wire_length_um,515295
link_sync_release21,bench_cycles,3000
link_sync_release21,bench_cycles_per_step,2
link_sync_release21,bench_lane_bits_per_cycle,64
link_sync_release21,bench_release_latency_cycles,4
link_sync_release21,cell_area_um2,7380.35
link_sync_release21,core_area_um2,19461.9
link_sync_release21,die_area_um2,20736.8
link_sync_release21,excepted_endpoints,1738
link_sync_release21,exceptions,14
link_sync_release21,hold_slack_ns,0.008342
link_sync_release21,max_delays_ns,0.909
link_sync_release21,period_ns,0.909
link_sync_release21,power_mw,145.534
link_sync_release21,setup_slack_ns,0.036252
link_sync_release21,synth_cells,37131
link_sync_release21,timed_endpoints,39303
link_sync_release21,wire_length_um,472259
