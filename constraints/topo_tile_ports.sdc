# Tile port budgets

source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Earliest arrival of each input in the top, in ps after the tile's mean clock arrival, from the plan's
# derivation: the driving register's clock-to-output at FF with the early derate and the shortest wire to the
# tile's pin, less the top's 25 ps skew limit, rounded down to 5 ps. The broadcast registers drive obj_valid,
# obj_data and cfg_apply, the main reset tree rst_n, and the ring master or the previous tile's ring node the
# ring inputs; ring_in_valid takes ring_in_data's figure, as it leaves the same registers. The scan inputs keep 0,
# since the first tile's come straight from the top's scan ports.
set input_min_delay [dict create rst_n 25 obj_valid 20 {obj_data[*]} 25 cfg_apply 30 ring_rst_n 20 ring_in_valid 15 {ring_in_data[*]} 15]

# Main clock interface
set main_inputs [get_ports {rst_n obj_valid obj_data[*] cfg_apply}]
set main_outputs [get_ports {res_valid res_cond[*] res_mass[*]}]
set_input_delay {*}$main_clock -max $main_input_delay $main_inputs
foreach port {rst_n obj_valid obj_data[*] cfg_apply} {
  set_input_delay {*}$main_clock -min [dict get $input_min_delay $port] [get_ports $port]
}
set_output_delay {*}$main_clock -max $main_output_delay $main_outputs
set_output_delay {*}$main_clock -min 0 $main_outputs

# Ring interface
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
foreach port {ring_rst_n ring_in_valid ring_in_data[*]} {
  set_input_delay {*}$ring_clock -min [dict get $input_min_delay $port] [get_ports $port]
}
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs
