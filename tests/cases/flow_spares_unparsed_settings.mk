# Spare check case settings with a gate count that is not a number
export SPARE_ISLAND_GRID = 2 1
export SPARE_REACH = 12
export SPARE_FLOP = SDFHx1_ASAP7_75t_R
export SPARE_FLOPS = clk 1 ring_clk 1
export SPARE_GATES = INVx2_ASAP7_75t_L 1 \
  NAND2xp5_ASAP7_75t_L one
export SPARE_TIE_HI = TIEHIx1_ASAP7_75t_R
export SPARE_TIE_LO = TIELOx1_ASAP7_75t_R
export SPARE_MIN_PCT = 30
