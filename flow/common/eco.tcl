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

# Tell whether setup is met and hold keeps its margin at every corner. The setup margin is only an aim, because the
# repair reaches a few ps of it on the bound and the next reroute takes them again.
proc margins_met {margin} {
  foreach corner $::corners {
    if {[sta::worst_slack -max -corner $corner] < 0 || [sta::worst_slack -min -corner $corner] < $margin} {
      return 0
    }
  }
  return 1
}

# Nets that a reroute should leave where they lie: every clock net, which carries a rule of its own, and the nets of
# the worst path of each endpoint under the given setup slack at SS or hold slack at any corner, in ps
proc protected_nets {setup_slack hold_slack} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set nets [$net getName] 1
    }
  }
  set searches [list max SS $setup_slack]
  foreach corner $::corners {
    lappend searches min $corner $hold_slack
  }
  foreach {kind corner limit} $searches {
    foreach end [find_timing_paths -path_delay $kind -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
      foreach pin [[$end path] pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
          dict set nets [get_full_name $net] 1
        }
      }
    }
  }
  return [dict keys $nets]
}

# Repair setup and hold on the bound, and reroute the nets whose pins, places or cells changed between the fill.
# With ECO_UNTIL_CLEAN set, a round whose stage already meets setup and the hold margin is saved as it is. With
# ECO_PROTECT_SETUP and ECO_PROTECT_HOLD set, the repair runs in one incremental session of the global router, and
# the protected nets are routed first, so that they give way last.
proc routed_repair {source target setup_margin margin {limits 0}} {
  set block [ord::get_db_block]
  read_bound_parasitics $source
  report_corners ${target}_before
  report_hold_classes ${target}_before FF $margin
  set before_slacks [corner_slacks]
  set before_cells [logic_cells]
  set before [net_pins]

  if {[info exists ::env(ECO_UNTIL_CLEAN)] && $::env(ECO_UNTIL_CLEAN) && [margins_met $margin]} {
    save_stage $target
    set report [open $::build_dir/reports/$target.round.rpt w]
    puts $report "setup margin: $setup_margin ps, hold margin: $margin ps, on the crosstalk bound"
    puts $report "clean: setup met and hold over its margin, no repair and no reroute"
    puts $report "logic cells: $before_cells"
    puts $report "slack on the bound: $before_slacks"
    close $report
    puts "eco: clean round, setup met and hold over its margin"
    return
  }
  set incremental [info exists ::env(ECO_PROTECT_SETUP)]
  set protected {}
  if {$incremental} {
    set protected [protected_nets $::env(ECO_PROTECT_SETUP) $::env(ECO_PROTECT_HOLD)]
    puts "eco: [llength $protected] nets routed first"
  }

  remove_fillers
  if {$incremental} {
    global_route -start_incremental
  }
  set beyond [expr {[info exists ::env(ROUTED_HOLD_BEYOND)] ? $::env(ROUTED_HOLD_BEYOND) : 0}]
  repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
  repair_hold $margin $beyond
  if {$limits} {
    repair_limits
    repair_hold $margin $beyond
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
  if {$incremental} {
    global_route -end_incremental -congestion_report_file $::build_dir/reports/$target.congestion.rpt
    set first {}
    foreach name $protected {
      if {[$block findNet $name] ne "NULL"} {
        lappend first $name
      }
    }
    route_details_first $first -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -output_drc $::build_dir/reports/$target.drc.rpt
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
  } else {
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement -verbose
    if {[llength $touched] > 0} {
      global_route -congestion_report_file $::build_dir/reports/$target.congestion.rpt
      detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
        -output_drc $::build_dir/reports/$target.drc.rpt
    }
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
  if {$incremental} {
    puts $report "nets routed first: [llength $first] of [llength $protected] protected"
  }
  puts $report "slack on the bound before: $before_slacks"
  puts $report "slack on the bound after the repair, before rerouting: $repaired_slacks"
  puts $report "slack on the router's extraction after rerouting: [corner_slacks]"
  close $report
  puts "eco: [llength $touched] nets rerouted after the repair"
}
