# Top flow settings

export DESIGN_NAME = topo_top
export BUILD_NAME = top
export FUNC_SDC = constraints/topo_top_func.sdc
export CLOCK_PORTS = clk ring_clk
export SHIFT_SDC = constraints/topo_top_shift.sdc
export MACRO_LEFS = build/tile/placed_views/topo_tile.lef
export MACRO_LIBS = build/tile/placed_views/topo_tile_ss.lib

# Cells left out everywhere: those without a scan twin, latches and the platform's congested sizes
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*

# Synthesis
export SYNTH_VT = LVT RVT SLVT
export SYNTH_BLACKBOXES = topo_tile
export SLVT_MAX_SHARE = 28

# Floorplan
export TILE_MASTER = topo_tile
export TILE_COLUMNS = 2
export TILE_CHANNEL = 6.48
export COLUMN_CHANNEL = 9.72
export STRIP_UTILIZATION = 40
export STRIP_MIN_WIDTH = 20
export WEST_UNITS = u_input u_broadcast
export EAST_UNITS = u_result u_counters
export NORTH_UNITS = u_ring_master u_apply u_main_reset u_ring_reset
export CORE_MARGIN = 2.16
export MACRO_HALO = 0.54
export PLACE_SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SUPPLY_PIN_LAYER = M9
export WEST_PINS = clk rst_n obj_valid obj_data*
export EAST_PINS = decision* readout*
export NORTH_PINS = ring_* scan_*
export PIN_LAYERS = M4 M5 M6 M7

# Placement
export REPAIR_AFTER = scan
export REPAIR_FROM = 3_scan
export PLACE_DENSITY = 0.60

# Scan
export SCAN_CHAINS = 16
# Give chains 0 to 13 to clk and 14 to 15 to ring_clk, as the scan port constraints expect
export SCAN_SHARES = clk 14 ring_clk 2
export SCAN_BALANCE_PCT = 10
export SCAN_AVOID_LAST = *first_stage*
