# Top detailed route

source $::env(FLOW_DIR)/topo_top/corners.tcl
load_stage 7_groute
set ::clock_tree_built 1
load_constraints

# Fill the rows ahead of routing, because the decap cells carry M1 shapes inside them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route on the tracks, over the tiles on M7 alone
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $build_dir/reports/8_route.drc.rpt
check_antennas -report_file $build_dir/reports/8_route.antenna.rpt

save_stage 8_route

# Extract the routed wires for the hold repair, after the database is saved, because extraction drops the router's patches
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_route.spef
read_spef $build_dir/8_route.spef
report_corners 8_route
