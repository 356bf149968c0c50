# Hold repair on the routed database

# Record each signal net's pins and places, to find the nets that a repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[join [[$iterm getInst] getLocation] ,]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Count the cells that are not fillers, decaps or taps
proc logic_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# Give the worst slacks at each corner in ps
proc corner_slacks {} {
  set slacks {}
  foreach corner $::corners {
    lappend slacks [format "%s setup %.1f hold %.1f" $corner [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
  return [join $slacks ", "]
}

# Repair hold on the extracted wires, and reroute the nets whose pins changed or moved between the fill
proc routed_hold_repair {margin} {
  set block [ord::get_db_block]
  read_spef $::build_dir/8_route.spef
  report_corners 9_eco_before
  report_hold_classes 9_eco_before FF $margin
  set before_slacks [corner_slacks]
  set before_cells [logic_cells]
  set before [net_pins]

  remove_fillers
  repair_timing -hold -hold_margin $margin
  detailed_placement
  set after [net_pins]

  set touched {}
  dict for {name terms} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $terms} {
      lappend touched $name
    }
  }
  foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  if {[llength $touched] > 0} {
    global_route -congestion_report_file $::build_dir/reports/9_eco.congestion.rpt
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -output_drc $::build_dir/reports/9_eco.drc.rpt
  }
  check_antennas -report_file $::build_dir/reports/9_eco.antenna.rpt
  save_stage 9_eco

  # Time the result on its own extraction, after the database is saved, because extraction drops the router's patches
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  report_corners 9_eco
  set report [open $::build_dir/reports/9_eco.changes.rpt w]
  puts $report "hold margin: $margin ps"
  puts $report "logic cells before: $before_cells, after: [logic_cells]"
  puts $report "nets rerouted: [llength $touched]"
  puts $report "slack before: $before_slacks"
  puts $report "slack after: [corner_slacks]"
  close $report
  puts "eco: [llength $touched] nets rerouted after the hold repair"
}
