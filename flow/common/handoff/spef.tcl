# Hand-off parasitics

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)

# Read technology, cells and the final layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $build_dir/final.def

# Set the cut layers' resistances in ohms as sign-off does, from the platform's setRC.tcl with V9 as V8,
# because the technology LEF leaves them at zero
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract with the one rule set of the platform
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
puts "saved the parasitics in $::env(HANDOFF_SPEF)"
