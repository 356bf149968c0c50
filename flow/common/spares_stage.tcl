# ECO reserve stage: spare-cell islands after global placement

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/spares.tcl
load_stage 2_place

build_spares
check_supplies_and_macros

save_stage 2_spares
