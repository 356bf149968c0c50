# Top flow settings

export DESIGN_NAME = topo_top
export BUILD_NAME = top
export FUNC_SDC = constraints/topo_top_func.sdc
export CLOCK_PORTS = clk ring_clk
export SHIFT_SDC = constraints/topo_top_shift.sdc
export MACRO_LEFS = build/tile/topo_tile.lef
export MACRO_LIBS = build/tile/topo_tile_ss.lib
export MACRO_GDS = build/tile/final.gds
export TILE_NETLIST = build/tile/final.v
export TILE_SPEF = build/tile/final.spef

# Cells left out everywhere: those without a scan twin, latches and the platform's congested sizes
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DHL* DLL*

# Synthesis
export SYNTH_VT = LVT RVT SLVT
export SYNTH_BLACKBOXES = topo_tile
export SLVT_MAX_SHARE = 28

# Floorplan
export TILE_MASTER = topo_tile
export TILE_COLUMNS = 2
# Channels of 9.72 um between tile rows, cut to a tile pitch on the 0.192 um grid common to the M4 and M6 tracks
export TILE_CHANNEL = 9.72
export TILE_TRACK_GRID = 0.192
export COLUMN_CHANNEL = 9.72
export STRIP_UTILIZATION = 40
export STRIP_MIN_WIDTH = 20
export WEST_UNITS = u_input u_broadcast
export EAST_UNITS = u_result u_counters
export NORTH_UNITS = u_ring_master u_apply u_main_reset u_ring_reset
export CORE_MARGIN = 2.16
# Keep 11 sites around the tiles: at 10 sites (0.54 um) the end caps of the column channel rows sit exactly on
# the keep-out edge, which the floorplan check reads as inside through rounding
export MACRO_HALO = 0.594
# Keep row pieces of the column channel, whose end caps serve as their taps
export ROW_MIN_WIDTH = 8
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

# Pins as release 1.4 placed them, written by scripts/pin_placement.py from its final DEF
export PIN_PLACEMENT = flow/topo_top/pin_placement.txt

# Placement
export REPAIR_AFTER = scan
export REPAIR_FROM = 3_scan
export PLACE_DENSITY = 0.60
# Width of the block of each broadcast group's copy registers, beside its tiles' pin edge, within the column channel
export GROUP_WIDTH = 8.0

# Scan
export SCAN_CHAINS = 16
# Give chains 0 to 13 to clk and 14 to 15 to ring_clk, as the scan port constraints expect
export SCAN_SHARES = clk 14 ring_clk 2
export SCAN_BALANCE_PCT = 10
export SCAN_AVOID_LAST = *first_stage*

# Leave out the router's crosstalk cures, which no limit asks for and which buffered 3,400 nets over the tiles
export ROUTER_NOISE_CURES = 0

# Pad hold ahead of routing only where a path misses by more than 30 ps, and leave the rest to the routed rounds on
# the crosstalk bound: in release 1.5 the tree stage and global route padded against their estimates 4,263 hold
# cells that the routed top mostly did not need, and none of them was taken out again (runs/clock-2.rst)
export HOLD_MARGIN = -30
export ROUTED_HOLD_MARGIN = 5
# Pad only the ends that miss the margin, since by default the repair also pads ends that meet it, which gave 4,201
# hold cells for 166 ends that missed, against 170 (runs/clock-2.rst), and aim the routed repair 5 ps past its margin,
# since a reroute moves a repaired end by a few ps either way
export HOLD_MISSED_ONLY = 1
export ROUTED_HOLD_BEYOND = 5

# Routed rounds until one finds setup met and hold over its margin on the bound of sign-off's extraction, so that no
# reroute follows the last repair, at most twelve. In each reroute the clock nets and the nets of every path within
# 30 ps of setup or 10 ps of hold are routed first and give way last, because the router otherwise moves the wires
# of untouched nets to make way (771 of them in release 1.5's fourth round), which moved long paths on the bound
export ECO_ROUNDS = 12
export ECO_UNTIL_CLEAN = 1
export ECO_PROTECT_SETUP = 30
export ECO_PROTECT_HOLD = 10
# Time the functional inputs' hold in the routed rounds against a minimum input delay 15 ps under the budget's,
# because the router's timer picks the port reference register over both corners at once and sign-off at each
# corner alone, and on the bound at FF sign-off's pick came 10.8 ps earlier (runs/clock-2.rst)
export ECO_INPUT_HOLD_MARGIN = 15

# Free the kit's delay cells for hold repair, which give more delay a cell than the smallest buffer
export HOLD_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*

# Bound the top's clock skew at 12 ps, where at 25 ps the tree builder leaves registers of one unit up to 31 ps
# apart, which the routed repair then pads with hold cells on the crosstalk bound
export CTS_MAX_SKEW = 12
# Even out the tree again on the first global routes, which in release 1.5 made the west strip's branch 14 ps slower
# and the east strip's 12 ps faster than the tree stage's estimate, and spread u_input and u_broadcast to 52 and 54 ps
export CLOCK_REPAIR_SKEW = 12

# Clock tree: the tree builder's own (stock), or designed trunks to the tile pins and taps with pad buffers that
# balance the trees below them (trunk), which runs/clock-1.rst measures and which release 1.3 does not take
export CLOCK_TREE = stock
export TRUNK_TREE_BUFFERS = BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export TRUNK_BUFFER = BUFx24_ASAP7_75t_SL
export TRUNK_NODE_BUFFER = BUFx16f_ASAP7_75t_SL
export TRUNK_RULE = clock_trunk_wide
export CLOCK_GATE_CELL = ICGx5_ASAP7_75t_SL
export CLOCK_PAD_BUFFER = BUFx2_ASAP7_75t_SL
# Delay of one pad buffer in ps, taken high so that the rounds approach the target from below
export CLOCK_PAD_STEP = 14
CLOCK_TRUNK_SCRIPTS = flow/topo_top/clock_trunk.tcl flow/topo_top/clock_balance.tcl
CLOCK_TRUNK_VARIABLES = CLOCK_TREE TRUNK_TREE_BUFFERS TRUNK_BUFFER TRUNK_NODE_BUFFER TRUNK_RULE CLOCK_GATE_CELL \
  CLOCK_PAD_BUFFER CLOCK_PAD_STEP MIN_ROUTING_LAYER MAX_ROUTING_LAYER CLOCK_ROUTING_LAYERS ROUTING_ADJUSTMENT

# Routing, with clock trunks allowed onto M7, the one layer that crosses the tiles
export CLOCK_ROUTING_LAYERS = M4-M7

# ECO reserve (plan, "ECO reserve"): islands within 28 um of every top register, checked at 35 um after layout;
# per island one scan flop on clk, gates in LVT without the barred xp sizes and tie cells, and two flops on ring_clk
# in the islands nearest to most ring registers
export SPARE_COVER_REACH = 28
export SPARE_REACH = 35
export SPARE_GRID = 4.32
export SPARE_FLOP = SDFHx1_ASAP7_75t_R
export SPARE_FLOPS = clk 1 ring_clk 2
export SPARE_GATES = INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 NAND2x1_ASAP7_75t_L 2 NOR2x1_ASAP7_75t_L 2 \
  AOI21x1_ASAP7_75t_L 1 OAI21x1_ASAP7_75t_L 1 AOI22x1_ASAP7_75t_L 1 OAI22x1_ASAP7_75t_L 1 \
  XOR2x1_ASAP7_75t_L 1 XNOR2x1_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1
export SPARE_TIE_HI = TIEHIx1_ASAP7_75t_R
export SPARE_TIE_LO = TIELOx1_ASAP7_75t_R
export SPARE_MIN_PCT = 1.0
