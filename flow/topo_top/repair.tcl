# Top repair and detailed placement

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 3_scan
load_constraints

# Repair slew, load and fanout, the bus to the tiles and scan_en included
estimate_parasitics -placement
repair_design

# Repair setup with ideal clocks
repair_timing -setup -setup_margin 0

detailed_placement
optimize_mirroring
check_placement -verbose

report_stage_timing 5_placed
save_stage 5_placed
write_verilog $build_dir/5_placed.v
