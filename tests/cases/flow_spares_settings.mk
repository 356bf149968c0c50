# Spare check case settings: two islands on a 2 x 1 grid, each with an inverter, a NAND, a tie pair and a flop on
# clk, and one flop on ring_clk in one island
export SCAN_CHAINS = 2
export SPARE_ISLAND_GRID = 2 1
export SPARE_REACH = 12
export SPARE_FLOP = SDFHx1_ASAP7_75t_R
export SPARE_FLOPS = clk 1 ring_clk 1
export SPARE_GATES = INVx2_ASAP7_75t_L 1 \
  NAND2xp5_ASAP7_75t_L 1
export SPARE_TIE_HI = TIEHIx1_ASAP7_75t_R
export SPARE_TIE_LO = TIELOx1_ASAP7_75t_R
export SPARE_MIN_PCT = 30
