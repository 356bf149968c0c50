# Repair on the routed database

# Record each signal net's pins and places, to find the nets that a repair touches
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]:[[$inst getMaster] getName]"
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

# Read the crosstalk bound of a routed stage: coupling scaled down on early arrivals and up on late ones
proc read_bound_parasitics {stage} {
  foreach corner $::corners {
    read_spef -corner $corner -min $::build_dir/$stage.early.spef
    read_spef -corner $corner -max $::build_dir/$stage.late.spef
  }
}

# Repair setup and hold on the bound, and reroute the nets whose pins, places or cells changed between the fill
proc routed_repair {source target setup_margin margin {limits 0}} {
  set block [ord::get_db_block]
  read_bound_parasitics $source
  report_corners ${target}_before
  report_hold_classes ${target}_before FF $margin
  set before_slacks [corner_slacks]
  set before_cells [logic_cells]
  set before [net_pins]

  remove_fillers
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  repair_hold $margin
  if {$limits} {
    repair_limits
    repair_hold $margin
  }
  detailed_placement
  set repaired_slacks [corner_slacks]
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
    global_route -congestion_report_file $::build_dir/reports/$target.congestion.rpt
    detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -output_drc $::build_dir/reports/$target.drc.rpt
  }
  check_antennas -report_file $::build_dir/reports/$target.antenna.rpt
  save_stage $target

  # Time the result on the router's own extraction, after the database is saved, because extraction drops the router's patches
  extract_parasitics -for_timing -ext_model_file $::platform_dir/rcx_patterns.rules
  report_corners $target
  set report [open $::build_dir/reports/$target.round.rpt w]
  puts $report "setup margin: $setup_margin ps, hold margin: $margin ps, on the crosstalk bound"
  puts $report "logic cells before: $before_cells, after: [logic_cells]"
  puts $report "nets rerouted: [llength $touched]"
  puts $report "slack on the bound before: $before_slacks"
  puts $report "slack on the bound after the repair, before rerouting: $repaired_slacks"
  puts $report "slack on the router's extraction after rerouting: [corner_slacks]"
  close $report
  puts "eco: [llength $touched] nets rerouted after the repair"
}
