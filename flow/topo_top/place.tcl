# Top global placement

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 1_floorplan
load_constraints

source $::env(FLOW_DIR)/topo_top/groups.tcl

# Place the top's own cells around the tiles, then pins by the placement, then again
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/topo_top/pins.tcl
global_placement -timing_driven -density $::env(PLACE_DENSITY) -incremental

check_supplies_and_macros
report_stage_timing 2_place
save_stage 2_place
