# Final top check case settings
export MACRO_LEFS = tests/cases/flow_final_block.lef
export MACRO_HALO = 0.5
export MAX_ROUTING_LAYER = M7
export SUPPLY_PIN_LAYER = M9
export PIN_LAYERS = M4 M5 M6 M7
export WEST_PINS = obj_*
export EAST_PINS = decision*
export NORTH_PINS = scan_*
