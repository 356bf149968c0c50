# Tile port budgets

source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Main clock interface
set main_inputs [get_ports {rst_n obj_valid obj_data[*] cfg_apply}]
set main_outputs [get_ports {res_valid res_cond[*] res_mass[*]}]
set_input_delay {*}$main_clock -max $main_input_delay $main_inputs
set_input_delay {*}$main_clock -min 0 $main_inputs
set_output_delay {*}$main_clock -max $main_output_delay $main_outputs
set_output_delay {*}$main_clock -min 0 $main_outputs

# Ring interface
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs
