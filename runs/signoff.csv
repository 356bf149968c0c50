name,figure,value
topo_tile,bench_event_interval_cycles,24
topo_tile,bench_latency_cycles,56
topo_tile,bench_latency_spread_cycles,0
topo_tile,cell_area_um2,2853.54
topo_tile,core_area_um2,4882.11
topo_tile,die_area_um2,5208.12
topo_tile,die_aspect_ratio,2
topo_tile,excepted_endpoints,1876
topo_tile,exceptions,4
topo_tile,hold_slack_ns,0.012868
topo_tile,latency_difference_cycles,0
topo_tile,max_delays_ns,0.941
topo_tile,period_ns,0.941
topo_tile,power_mw,7.36448
topo_tile,setup_slack_ns,0.048845
topo_tile,synth_cells,16350
topo_tile,timed_endpoints,17710
topo_tile,wire_length_um,142013
topo_top,bench_event_interval_cycles,24
topo_top,bench_latency_cycles,64
topo_top,bench_latency_spread_cycles,0
topo_top,cell_area_um2,4779.5
topo_top,core_area_um2,126004
topo_top,die_area_um2,129264
topo_top,excepted_endpoints,4636
topo_top,exceptions,8
topo_top,hold_slack_ns,0.008878
topo_top,latency_difference_cycles,0
topo_top,max_delays_ns,0.941
topo_top,period_ns,0.941
topo_top,power_mw,120.66
topo_top,setup_slack_ns,0.072235
topo_top,synth_cells,20711
topo_top,timed_endpoints,35378
topo_top,wire_length_um,567549
