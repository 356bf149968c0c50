# Stage databases and timing

# Save a stage as odb and DEF
proc save_stage {name} {
  set base $::build_dir/$name
  write_db $base.odb
  write_def $base.def
  puts "saved stage $name"
}

# Apply the router's own settings of the level
proc apply_router_settings {} {
  if {[info exists ::env(ROUTER_SETTINGS)]} {
    source $::env(ROUTER_SETTINGS)
  }
}

# Open the netlist of synthesis
proc load_netlist {} {
  read_verilog $::env(SYNTH_NETLIST)
  link_design $::design
  apply_router_settings
}

# Open a saved stage
proc load_stage {name} {
  read_db $::build_dir/$name.odb
  apply_router_settings
  puts "restored stage $name"
}

# Read the mode's constraints and the wire values of the kit
proc load_constraints {{sdc ""}} {
  if {$sdc eq ""} {
    set sdc $::env(FUNC_SDC)
  }
  read_sdc $sdc
  source $::platform_dir/setRC.tcl
}

# Report timing at the SS corner
proc report_stage_timing {name} {
  set report $::build_dir/reports/$name
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $report.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.rpt
  report_worst_slack -max -digits 1 > $report.summary.rpt
  report_tns -digits 1 >> $report.summary.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report.summary.rpt
  report_design_area >> $report.summary.rpt
  puts "timing of $name: wns [format %.1f [sta::worst_slack -max]] ps, tns [format %.1f [sta::total_negative_slack -max]] ps"
}

# Stop on a cell without supply, or a macro off the grid, outside the die or on another
proc check_supplies_and_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set die [$block getDieArea]
  set unconnected {}
  set macros {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $unconnected] > 0} {
    error "check: [llength $unconnected] supply pins unconnected, such as [lindex $unconnected 0]"
  }
  set faults {}
  foreach macro $macros {
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
      lappend faults "[$macro getName] is not placed"
    } elseif {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend faults "[$macro getName] is off the manufacturing grid"
    } elseif {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      lappend faults "[$macro getName] lies outside the die"
    }
    foreach other $macros {
      set near [$other getBBox]
      if {$other ne $macro && [$other getName] > [$macro getName]
          && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
        lappend faults "[$macro getName] overlaps [$other getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "check: [llength $faults] illegal macros: [lindex $faults 0]"
  }
  puts "check: every supply pin connected, [llength $macros] macros legal"
}

# Keep every spare, the flops too, from repair and resizing once the clock tree is built
proc keep_spares {} {
  set kept 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "spare_*" [$inst getName]]} {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "spares: $kept spare cells kept"
}
