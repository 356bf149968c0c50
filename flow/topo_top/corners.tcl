# Top back-end setup

source $::env(FLOW_DIR)/common/corners.tcl

# Give M8 and M9 the resistance of the extraction rules, since the platform leaves them at zero
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0

# Repair slew and load, the bus to the tiles and scan_en included
proc repair_limits {} {
  repair_design
}
