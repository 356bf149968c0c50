# Tile flow settings

export DESIGN_NAME = topo_tile
export BUILD_NAME = tile
export FUNC_SDC = constraints/topo_tile_func.sdc
export CLOCK_PORTS = clk ring_clk
export SHIFT_SDC = constraints/topo_tile_shift.sdc
export MACRO_LEFS =
export MACRO_LIBS =

# Cells left out everywhere: the flop without a scan twin, the falling-edge flops and the latches. The small xp and
# x1p sizes stay free: with them the tile's routes had no pin-access or DRC fault and no global-route overflow
# beyond free tracks (runs/tile-area-1.rst), and they take 9% off synthesis's area
export DONT_USE_CELLS = DFFHQx4* DFFLQ* DHL* DLL*

# Synthesis
export SYNTH_VT = LVT RVT SLVT
export SLVT_MAX_SHARE = 28

# Floorplan
export CORE_UTILIZATION = 58
export DIE_ASPECT_RATIO = 2.0
export ASPECT_TOLERANCE = 0.02
export CORE_MARGIN = 1.08
# Outline frozen at RTL freeze (commit d672826) from the placed cell area at 58%; the floorplan keeps it
export DIE_WIDTH = 102.06
export DIE_HEIGHT = 51.03
export PLACE_SITE = asap7sc7p5t
export TAP_CELL = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export PIN_LAYERS = M4 M6
export SUPPLY_PIN_LAYER = M6
export WEST_PINS = clk rst_n ring_clk ring_rst_n obj_valid obj_data* cfg_apply ring_in_* scan_en scan_in*
export EAST_PINS = res_* ring_out_* scan_out*

# Placement
export REPAIR_AFTER = slices
export REPAIR_FROM = 4_slices
export PLACE_DENSITY = 0.64
export SLICE_UNITS = u_pair_engine u_matrix u_sum_engine
export UNIT_ORDER = u_event_buffer u_pair_engine u_overlap u_matrix u_sum_engine u_compare u_result
export SLICE_MAX_BITS = 48
export SLICE_LANE_BITS = 24
export NORTH_UNITS = u_ring_node
export NORTH_FROM = u_sum_engine

# Scan
export SCAN_CHAINS = 16
# Give chains 0 to 13 to clk and 14 to 15 to ring_clk, as the scan port constraints expect
export SCAN_SHARES = clk 14 ring_clk 2
export SCAN_BALANCE_PCT = 10
export SCAN_AVOID_LAST = *first_stage*

# ECO reserve (plan, "ECO reserve"): eight islands on a 4 x 2 grid, every point of the core within 26 um of one
# (the reach, checked after layout); per island two scan flops on clk, gates in LVT and tie cells, and two flops on
# ring_clk in the islands nearest to most ring registers
export SPARE_ISLAND_GRID = 4 2
export SPARE_REACH = 26
export SPARE_FLOP = SDFHx1_ASAP7_75t_R
export SPARE_FLOPS = clk 2 ring_clk 2
export SPARE_GATES = INVx2_ASAP7_75t_L 2 BUFx2_ASAP7_75t_L 1 NAND2xp5_ASAP7_75t_L 2 NOR2xp33_ASAP7_75t_L 2 \
  AOI21xp5_ASAP7_75t_L 1 OAI21xp5_ASAP7_75t_L 1 AOI22xp5_ASAP7_75t_L 1 OAI22xp5_ASAP7_75t_L 1 \
  XOR2xp5_ASAP7_75t_L 1 XNOR2xp5_ASAP7_75t_L 1 AO22x1_ASAP7_75t_L 1
export SPARE_TIE_HI = TIEHIx1_ASAP7_75t_R
export SPARE_TIE_LO = TIELOx1_ASAP7_75t_R
export SPARE_MIN_PCT = 0.5
