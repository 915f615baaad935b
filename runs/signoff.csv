name,figure,value
zsr_lane,bench_release_latency_cycles,18
zsr_lane,bench_release_latency_dense_cycles,42
zsr_lane,bench_reload_cycles_per_tile,64
zsr_lane,bench_reload_cycles_per_tile_concurrent,64
zsr_lane,bench_save_cycles_per_tile,64
zsr_lane,bench_save_cycles_per_tile_concurrent,64
zsr_lane,cell_area_um2,9860.8
zsr_lane,core_area_um2,24987.7
zsr_lane,die_area_um2,25691.1
zsr_lane,excepted_endpoints,0
zsr_lane,exceptions,2
zsr_lane,hold_slack_ns,0.00961
zsr_lane,period_ns,0.937
zsr_lane,power_mw,38.0394
zsr_lane,setup_slack_ns,0.006117
zsr_lane,synth_cells,53703
zsr_lane,timed_endpoints,51188
zsr_lane,wire_length_um,392087
zsr_lane_eco1,bench_release_latency_cycles,18
zsr_lane_eco1,bench_release_latency_dense_cycles,42
zsr_lane_eco1,bench_reload_cycles_per_tile,64
zsr_lane_eco1,bench_reload_cycles_per_tile_concurrent,64
zsr_lane_eco1,bench_save_cycles_per_tile,64
zsr_lane_eco1,bench_save_cycles_per_tile_concurrent,64
zsr_lane_eco1,cell_area_um2,9979.4
zsr_lane_eco1,core_area_um2,24987.7
zsr_lane_eco1,die_area_um2,25691.1
zsr_lane_eco1,excepted_endpoints,0
zsr_lane_eco1,exceptions,2
zsr_lane_eco1,hold_slack_ns,0.008508
zsr_lane_eco1,period_ns,0.937
zsr_lane_eco1,power_mw,38.2182
zsr_lane_eco1,setup_slack_ns,-0.005115
zsr_lane_eco1,synth_cells,54267
zsr_lane_eco1,timed_endpoints,51524
zsr_lane_eco1,wire_length_um,410646
zsr_stream,bench_release_latency_cycles,18
zsr_stream,bench_release_latency_dense_cycles,42
zsr_stream,bench_reload_cycles_per_tile,64
zsr_stream,bench_reload_cycles_per_tile_concurrent,64
zsr_stream,bench_save_cycles_per_tile,64
zsr_stream,bench_save_cycles_per_tile_concurrent,64
zsr_stream,cell_area_um2,11184.4
zsr_stream,core_area_um2,23206.9
zsr_stream,die_area_um2,24211
zsr_stream,excepted_endpoints,0
zsr_stream,exceptions,2
zsr_stream,hold_slack_ns,0.011296
zsr_stream,period_ns,0.937
zsr_stream,power_mw,69.2624
zsr_stream,setup_slack_ns,0.002422
zsr_stream,synth_cells,64361
zsr_stream,timed_endpoints,59584
zsr_stream,wire_length_um,698631
zsr_top,bench_release_latency_cycles,18
zsr_top,bench_release_latency_dense_cycles,42
zsr_top,bench_reload_cycles_per_tile,64
zsr_top,bench_reload_cycles_per_tile_concurrent,64
zsr_top,bench_save_cycles_per_tile,64
zsr_top,bench_save_cycles_per_tile_concurrent,64
zsr_top,cell_area_um2,2516.7
zsr_top,core_area_um2,168594
zsr_top,die_area_um2,177468
zsr_top,excepted_endpoints,264
zsr_top,exceptions,14
zsr_top,hold_slack_ns,0.011259
zsr_top,max_delays_ns,10.937
zsr_top,period_ns,0.937
zsr_top,power_mw,228.509
zsr_top,setup_slack_ns,0.007672
zsr_top,synth_cells,15711
zsr_top,timed_endpoints,18136
zsr_top,wire_length_um,256849
