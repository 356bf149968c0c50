# Back-end setup at two corners

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set design $::env(DESIGN_NAME)
file mkdir $build_dir/reports

set_thread_count $::env(FLOW_THREADS)

# Read technology, cells and the abstracts of blocks
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# Read SS for setup and FF for hold, every flavour and each block's own view at both
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner $corner [string map [list _ss.lib _[string tolower $corner].lib] $lib]
  }
}
set_dont_use $::env(DONT_USE_CELLS)

# Repair hold with the kit's delay cells freed, which the don't-use list bars with the other fractional sizes.
# They are barred again after it, because setup repair otherwise takes them as buffers on long wires, where
# their weak drive meets the most coupling
proc repair_hold {margin {beyond 0}} {
  set cells [expr {[info exists ::env(HOLD_CELLS)] ? $::env(HOLD_CELLS) : ""}]
  if {$cells ne ""} {
    unset_dont_use $cells
  }
  repair_timing -hold -hold_margin $margin {*}[hold_repair_options $beyond]
  if {$cells ne ""} {
    set_dont_use $cells
  }
}

source $::env(FLOW_DIR)/common/database.tcl
source $::env(FLOW_DIR)/common/hold_classes.tcl
source $::env(FLOW_DIR)/common/clock_units.tcl

# Report timing of a stage at each corner, from the parasitics already loaded
proc report_corners {name} {
  set report $::build_dir/reports/$name
  foreach corner $::corners {
    set file $report.[string tolower $corner]
    report_checks -corner $corner -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $file.setup.rpt
    report_checks -corner $corner -path_delay min -group_path_count 20 -format full_clock_expanded -digits 1 > $file.hold.rpt
  }
  set summary [open $report.summary.rpt w]
  foreach corner $::corners {
    puts $summary [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  close $summary
  report_clock_skew -digits 1 >> $report.summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.summary.rpt
  report_design_area >> $report.summary.rpt
  puts [format "timing of %s: setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" $name \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min]]
}
