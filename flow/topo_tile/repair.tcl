# Tile repair and detailed placement

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 4_slices
load_constraints

# Keep the slice registers where and as they are
set fixed {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    lappend fixed [$inst getName]
  }
}
set_dont_touch [get_cells $fixed]
puts "place: [llength $fixed] fixed registers kept"

# Repair slew, load and fanout, scan_en and the resets included
estimate_parasitics -placement
repair_design

# Repair setup with ideal clocks
repair_timing -setup -setup_margin 0

# Legalize the rest
detailed_placement
optimize_mirroring
check_placement -verbose

report_stage_timing 5_placed
save_stage 5_placed
write_verilog $build_dir/5_placed.v
