name,figure,value
topo_tile,bench_event_interval_cycles,24
topo_tile,bench_latency_cycles,56
topo_tile,bench_latency_spread_cycles,0
topo_tile,cell_area_um2,3035
topo_tile,core_area_um2,4882.11
topo_tile,die_area_um2,5208.12
topo_tile,die_aspect_ratio,2
topo_tile,excepted_endpoints,1876
topo_tile,exceptions,4
topo_tile,hold_slack_ns,0.004434
topo_tile,latency_difference_cycles,0
topo_tile,max_delays_ns,0.941
topo_tile,period_ns,0.941
topo_tile,power_mw,8.15383
topo_tile,setup_slack_ns,0.040062
topo_tile,synth_cells,16100
topo_tile,timed_endpoints,17710
topo_tile,wire_length_um,142679
