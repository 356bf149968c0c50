# Tile functional mode

set clk_period 941
set ring_clk_period 10000
set main_input_delay 518
set main_output_delay 518

source constraints/topo_clocks.sdc

# Hold scan off
set_case_analysis 0 [get_ports scan_en]

source constraints/topo_tile_electrical.sdc
source constraints/topo_tile_ports.sdc
source constraints/topo_tile_crossings.sdc

# Scan ports, which carry no data while scan_en is 0
set scan_main_input_delay 518
set scan_main_output_delay 518
source constraints/topo_scan_ports.sdc
