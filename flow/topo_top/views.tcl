# Top abstract and timing views

source $::env(FLOW_DIR)/common/setup.tcl
read_db $build_dir/final.odb

# Time the routed top without port drivers, which would count into every arc
set views_without_drivers 1
set ::clock_tree_built 1
load_constraints
read_spef $build_dir/final.spef

# Write the abstract once, and the timing view of this session's corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
set view ${design}_[string tolower $corner]
write_timing_model -library_name $view -cell_name $design $build_dir/$view.lib
puts "saved the $corner timing view"
