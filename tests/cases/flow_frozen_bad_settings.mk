# Floorplan check case settings with a frozen outline that the layout does not keep
export DIE_ASPECT_RATIO = 2.0
export ASPECT_TOLERANCE = 0.02
export CORE_UTILIZATION = 58
export MAX_ROUTING_LAYER = M6
export PIN_LAYERS = M4 M6
export SUPPLY_PIN_LAYER = M6
export WEST_PINS = clk scan_en scan_in*
export EAST_PINS = res_* scan_out*
export SCAN_CHAINS = 2
export SCAN_BALANCE_PCT = 10
export SCAN_SHARES = clk 1 clk 1
export DIE_WIDTH = 20.0
export DIE_HEIGHT = 10.8
