# Clocks of both levels

set_units -time ps -capacitance fF

# Create clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

# Set margins
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Set on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Propagate clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
