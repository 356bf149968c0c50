# Tile global placement

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 1_floorplan
load_constraints

# Place with timing, then pins by the placement, then again
global_placement -timing_driven -density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/topo_tile/pins.tcl
global_placement -timing_driven -density $::env(PLACE_DENSITY) -incremental

check_supplies_and_macros
report_stage_timing 2_place
save_stage 2_place
