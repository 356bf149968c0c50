# Top functional mode

set clk_period 941
set ring_clk_period 10000
set object_input_delay 376
set decision_output_delay 470
set readout_output_delay 424

source constraints/topo_clocks.sdc

# Hold scan off
set_case_analysis 0 [get_ports scan_en]

source constraints/topo_top_electrical.sdc
source constraints/topo_top_ports.sdc
source constraints/topo_top_crossings.sdc

# Scan ports, which carry no data while scan_en is 0
set scan_main_input_delay 376
set scan_main_output_delay 470
source constraints/topo_scan_ports.sdc
