# Top port budgets

source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Object bus from the deserializers
set object_inputs [get_ports {obj_valid obj_data[*]}]
set_input_delay {*}$main_clock -max $object_input_delay $object_inputs
set_input_delay {*}$main_clock -min 0 $object_inputs

# Decision and readout record to the far neighbours
set decision_outputs [get_ports {decision_valid decision[*]}]
set readout_outputs [get_ports {readout_valid readout[*]}]
set_output_delay {*}$main_clock -max $decision_output_delay $decision_outputs
set_output_delay {*}$main_clock -min 0 $decision_outputs
set_output_delay {*}$main_clock -max $readout_output_delay $readout_outputs
set_output_delay {*}$main_clock -min 0 $readout_outputs

# Host ring port
set ring_inputs [get_ports {ring_cmd_valid ring_cmd_data[*]}]
set ring_outputs [get_ports {ring_rsp_valid ring_rsp_data[*]}]
set_input_delay {*}$ring_clock -max 5000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 5000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs
