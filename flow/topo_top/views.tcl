# Top abstract and timing views

source $::env(FLOW_DIR)/common/setup.tcl
read_db $build_dir/final.odb

# Time the routed top without port drivers, which would count into every arc
set views_without_drivers 1
set ::clock_tree_built 1
load_constraints

# Read the nominal wires, or the crosstalk bound of sign-off's extraction for the level above's routed repair
set reading nominal
if {[info exists ::env(VIEW_READING)]} {
  set reading $::env(VIEW_READING)
}
if {$reading eq "bound"} {
  read_spef -min $build_dir/final.early.spef
  read_spef -max $build_dir/final.late.spef
} else {
  read_spef $build_dir/final.spef
}

# Write the abstract once, and the timing view of this session's corner
if {$corner eq "SS" && $reading eq "nominal"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
}
set view ${design}_[expr {$reading eq "bound" ? "bound_" : ""}][string tolower $corner]
write_timing_model -library_name $view -cell_name $design $build_dir/$view.lib
puts "saved the $corner timing view on the $reading wires"
