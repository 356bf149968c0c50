# Tile clock crossings

set ring_registers [all_registers -clock ring_clk]
set main_registers [all_registers -clock clk]

# Bound the shadow-to-active copy to one clk period, because the shadow registers are held still from the commit request until the last copy
set_max_delay 941 -ignore_clock_latency -from $ring_registers -to $main_registers
# Skip hold on that held data, which never changes near the clk edge that samples it
set_false_path -hold -from $ring_registers -to $main_registers
