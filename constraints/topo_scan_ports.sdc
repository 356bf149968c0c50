# Scan ports of both levels

# Split the chains by clock domain, 0 to 13 on clk and 14 to 15 on ring_clk
set main_scan_inputs {}
set main_scan_outputs {}
set ring_scan_inputs {}
set ring_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain < 14} {
    lappend main_scan_inputs "scan_in\[$chain\]"
    lappend main_scan_outputs "scan_out\[$chain\]"
  } else {
    lappend ring_scan_inputs "scan_in\[$chain\]"
    lappend ring_scan_outputs "scan_out\[$chain\]"
  }
}

# Main clock chains
set_input_delay {*}$main_clock -max $scan_main_input_delay [get_ports $main_scan_inputs]
set_input_delay {*}$main_clock -min 0 [get_ports $main_scan_inputs]
set_output_delay {*}$main_clock -max $scan_main_output_delay [get_ports $main_scan_outputs]
set_output_delay {*}$main_clock -min 0 [get_ports $main_scan_outputs]

# Ring clock chains
set_input_delay {*}$ring_clock -max 5000 [get_ports $ring_scan_inputs]
set_input_delay {*}$ring_clock -min 0 [get_ports $ring_scan_inputs]
set_output_delay {*}$ring_clock -max 5000 [get_ports $ring_scan_outputs]
set_output_delay {*}$ring_clock -min 0 [get_ports $ring_scan_outputs]
