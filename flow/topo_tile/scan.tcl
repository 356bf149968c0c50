# Tile scan chains

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
load_stage 2_spares

stitch_scan_chains $::env(SCAN_SHARES)

save_stage 3_scan
write_verilog $build_dir/3_scan.v
