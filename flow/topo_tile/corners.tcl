# Tile back-end setup

source $::env(FLOW_DIR)/common/corners.tcl

# Repair slew and load with scan_en switching, because both modes hold it constant, which hides the slews of its tree
proc repair_limits {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
}
