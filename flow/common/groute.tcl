# Global route

source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/corners.tcl
load_stage 6_cts
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer M5

# Set layers and their capacity
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# Route on the gcell grid
global_route -congestion_report_file $build_dir/reports/7_groute.congestion.rpt
estimate_parasitics -global_routing
report_corners 7_groute_first
report_unit_clocks 7_groute_first

# Even out the clock trees on the global routes, which lengthen some branches of the tree that the tree stage
# balanced on placement estimates, where the level sets a skew for it
if {[info exists ::env(CLOCK_REPAIR_SKEW)] && $::env(CLOCK_REPAIR_SKEW) ne ""} {
  global_route -start_incremental
  even_clock_trees $::env(CLOCK_REPAIR_SKEW)
  global_route -end_incremental -congestion_report_file $build_dir/reports/7_groute.congestion.rpt
  estimate_parasitics -global_routing
  report_corners 7_groute_clock
  report_unit_clocks 7_groute_clock
}

# Repair on routed estimates, then route what the repairs touched
repair_limits
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/7_groute.congestion.rpt

# Check antennas on the routes
check_antennas -report_file $build_dir/reports/7_groute.antenna.rpt

estimate_parasitics -global_routing
report_corners 7_groute
report_unit_clocks 7_groute
save_stage 7_groute
