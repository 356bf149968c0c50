# Synthesis script

set top $env(SYNTH_TOP)
set out_dir $env(SYNTH_OUT)
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

# Read the SS corner of every flavour
set flavours $env(SYNTH_VT)
foreach flavour $flavours {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
  }
}
foreach lef [glob -nocomplain $env(PLATFORM_DIR)/lef/asap7_tech_*.lef] {
  read_lef $lef
}

# Bar the flow's cells, scan flops and clock gates, which the flow adds or the RTL instantiates
set_dont_use [concat $env(DONT_USE_CELLS) {SDF* ICG*}]
set_thread_count $env(SYNTH_THREADS)

# Read sources
set blackboxes {}
if {[info exists env(SYNTH_BLACKBOXES)]} {
  set blackboxes $env(SYNTH_BLACKBOXES)
}
set read_options [list -top $top -ignore_assertions]
foreach box $blackboxes {
  lappend read_options -blackbox $box
}
# For area by unit only: group the cells into the modules of the source, optimised over their borders
if {[info exists env(SYNTH_UNITS)] && $env(SYNTH_UNITS)} {
  set_keep_hierarchy -all -across
}
read_rtl {*}$read_options {*}$env(SYNTH_FILES)

# Keep every register of the source under its own name and polarity
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir /opt/signoff -read_dir [pwd]/constraints $env(SYNTH_SDC)

# Keep instantiated clock gates, the always-enabled ones included
set_dont_touch [get_cells -hierarchical *u_icg]

# Effort and mapping goal, medium and balanced unless the flow names others
set effort medium
if {[info exists env(SYNTH_EFFORT)] && $env(SYNTH_EFFORT) ne ""} {
  set effort $env(SYNTH_EFFORT)
}
set goal balanced
if {[info exists env(SYNTH_GOAL)] && $env(SYNTH_GOAL) ne ""} {
  set goal $env(SYNTH_GOAL)
}

# Record why a register of the RTL has no flop
synthesize -effort $effort -goal $goal -stages $out_dir/hints -removed $out_dir/removed.txt

# Write the netlist and the hints for the equivalence check
write_netlist $out_dir/$top.v
write_hints $out_dir/hints

# Report size and timing
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_checks -path_count 20 -group_path_count 20 > $out_dir/paths.txt
report_wns > $out_dir/wns.txt
report_tns > $out_dir/tns.txt
