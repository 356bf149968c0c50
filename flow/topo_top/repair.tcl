# Top repair and detailed placement

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 3_scan
load_constraints

# Repair slew, load and fanout, the bus to the tiles included, with scan_en switching, because both modes hold it
# constant, which hides the slews of its tree
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup with ideal clocks
repair_timing -setup -setup_margin 0

detailed_placement
optimize_mirroring
check_placement -verbose

report_stage_timing 5_placed
save_stage 5_placed
write_verilog $build_dir/5_placed.v
