name,figure,value
topo_tile,bench_event_interval_cycles,24
topo_tile,bench_latency_cycles,56
topo_tile,bench_latency_spread_cycles,0
topo_tile,cell_area_um2,2831.33
topo_tile,core_area_um2,4882.11
topo_tile,die_area_um2,5208.12
topo_tile,die_aspect_ratio,2
topo_tile,excepted_endpoints,1876
topo_tile,exceptions,4
topo_tile,hold_slack_ns,0.010954
topo_tile,latency_difference_cycles,0
topo_tile,max_delays_ns,0.941
topo_tile,period_ns,0.941
topo_tile,power_mw,7.28824
topo_tile,setup_slack_ns,0.061711
topo_tile,synth_cells,16350
topo_tile,timed_endpoints,17746
topo_tile,wire_length_um,141938
topo_tile_trial,bench_event_interval_cycles,24
topo_tile_trial,bench_latency_cycles,56
topo_tile_trial,bench_latency_spread_cycles,0
topo_tile_trial,cell_area_um2,2831.33
topo_tile_trial,core_area_um2,4882.11
topo_tile_trial,die_area_um2,5208.12
topo_tile_trial,die_aspect_ratio,2
topo_tile_trial,excepted_endpoints,1876
topo_tile_trial,exceptions,4
topo_tile_trial,hold_slack_ns,0.010954
topo_tile_trial,latency_difference_cycles,0
topo_tile_trial,max_delays_ns,0.941
topo_tile_trial,period_ns,0.941
topo_tile_trial,power_mw,7.28878
topo_tile_trial,setup_slack_ns,0.061711
topo_tile_trial,synth_cells,16350
topo_tile_trial,timed_endpoints,17746
topo_tile_trial,wire_length_um,141944
topo_top,bench_event_interval_cycles,24
topo_top,bench_latency_cycles,64
topo_top,bench_latency_spread_cycles,0
topo_top,cell_area_um2,4611.76
topo_top,core_area_um2,126004
topo_top,die_area_um2,129264
topo_top,excepted_endpoints,4636
topo_top,exceptions,8
topo_top,hold_slack_ns,0.009967
topo_top,latency_difference_cycles,0
topo_top,max_delays_ns,0.941
topo_top,period_ns,0.941
topo_top,power_mw,119.49
topo_top,setup_slack_ns,0.064069
topo_top,synth_cells,20636
topo_top,timed_endpoints,35466
topo_top,wire_length_um,576928
topo_top_trial,bench_event_interval_cycles,24
topo_top_trial,bench_latency_cycles,64
topo_top_trial,bench_latency_spread_cycles,0
topo_top_trial,cell_area_um2,4611.76
topo_top_trial,core_area_um2,126004
topo_top_trial,die_area_um2,129264
topo_top_trial,excepted_endpoints,4636
topo_top_trial,exceptions,8
topo_top_trial,hold_slack_ns,0.009967
topo_top_trial,latency_difference_cycles,0
topo_top_trial,max_delays_ns,0.941
topo_top_trial,period_ns,0.941
topo_top_trial,power_mw,119.49
topo_top_trial,setup_slack_ns,0.064064
topo_top_trial,synth_cells,20636
topo_top_trial,timed_endpoints,35466
topo_top_trial,wire_length_um,576949
