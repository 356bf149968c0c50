# Top port drivers and loads

set port_driver BUFx2_ASAP7_75t_R
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load 10 [all_outputs]
