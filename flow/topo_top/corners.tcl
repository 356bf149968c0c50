# Top back-end setup

source $::env(FLOW_DIR)/common/corners.tcl

# Give M8 and M9 the resistance of the extraction rules, since the platform leaves them at zero
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Repair slew and load with scan_en switching, because both modes hold it constant, which hides the slews of its tree
proc repair_limits {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
}
