# Top final database and reports

source $::env(FLOW_DIR)/topo_top/corners.tcl
load_stage 9_eco
set ::clock_tree_built 1
load_constraints

# Check the routed database
check_placement -verbose
check_antennas -report_file $build_dir/reports/final.antenna.rpt

# Write the layout before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $build_dir/final.v

# Extract the routed wires and time both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_corners final
report_clock_latency -include_internal_latency -digits 1 > $build_dir/reports/final.latency.rpt
puts "saved the final layout"
