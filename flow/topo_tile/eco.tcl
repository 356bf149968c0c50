# Tile hold repair on the routed database

source $::env(FLOW_DIR)/topo_tile/corners.tcl
source $::env(FLOW_DIR)/common/eco.tcl
load_stage 8_route
set ::clock_tree_built 1
load_constraints

# Repair hold on the extracted wires, since the routed clock tree runs faster than its estimates and not evenly so
routed_hold_repair $::env(ROUTED_HOLD_MARGIN)
