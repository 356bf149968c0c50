# Tile repair on the routed database

source $::env(FLOW_DIR)/topo_tile/corners.tcl
source $::env(FLOW_DIR)/common/eco.tcl
load_stage $::env(ECO_FROM)
set ::clock_tree_built 1
load_constraints

# Repair setup and hold on the crosstalk bound of the routed wires, since sign-off times every wire with its
# neighbours held still
routed_repair $::env(ECO_FROM) $::env(ECO_TO) $::env(ROUTED_SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN)
