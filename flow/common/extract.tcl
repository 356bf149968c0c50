# Extraction of a routed stage as sign-off extracts it

set platform_dir $::env(PLATFORM_DIR)

# Read the layout
foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# Give each via layer the kit's resistance, which the technology LEF leaves out, from kilohms to ohms
set file [open $platform_dir/setRC.tcl]
set vias 0
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $file
if {$vias == 0} {
  error "extraction: no via resistance in $platform_dir/setRC.tcl"
}

# Extract with the kit's rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
puts "extraction: $::env(EXTRACT_DEF) written to $::env(EXTRACT_SPEF)"
