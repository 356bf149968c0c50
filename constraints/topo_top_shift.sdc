# Top scan shift mode

set clk_period 10000
set ring_clk_period 10000
set object_input_delay 5000
set decision_output_delay 5000
set readout_output_delay 5000

source constraints/topo_clocks.sdc

# Hold scan on
set_case_analysis 1 [get_ports scan_en]

source constraints/topo_top_electrical.sdc
source constraints/topo_top_ports.sdc
source constraints/topo_top_crossings.sdc

# Scan ports at half the shift period
set scan_main_input_delay 5000
set scan_main_output_delay 5000
source constraints/topo_scan_ports.sdc
