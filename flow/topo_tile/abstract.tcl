# Tile placement-stage abstract and timing views

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 5_placed

# Read constraints without port drivers
set views_without_drivers 1
load_constraints
estimate_parasitics -placement

# Write the abstract once, and the timing view of this session's corner
set views $build_dir/placed_views
file mkdir $views
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/topo_tile.lef
}
set view topo_tile_[string tolower $corner]
write_timing_model -library_name $view -cell_name topo_tile $views/$view.lib
puts "saved the $corner timing view"
