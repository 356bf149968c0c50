# Top detailed route

source $::env(FLOW_DIR)/topo_top/corners.tcl
load_stage 7_groute
set ::clock_tree_built 1
load_constraints

# Fill the rows ahead of routing, because the decap cells carry M1 shapes inside them
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Route on the tracks, over the tiles on M7 alone
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $build_dir/reports/8_route_first.drc.rpt
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_corners 8_route_first

# Record each signal net's pins and places, to find the nets that the hold repair touches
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

# Repair hold on the extracted wires, since the routed clock tree runs faster than its estimates and not evenly so
set before [net_pins]
remove_fillers
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
detailed_placement
set after [net_pins]

# Unroute the nets whose pins changed or moved, then route them again between the fill
set block [ord::get_db_block]
set touched 0
dict for {name terms} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $terms} {
    continue
  }
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
puts "route: $touched nets rerouted after the hold repair"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
global_route -congestion_report_file $build_dir/reports/8_route.congestion.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $build_dir/reports/8_route.drc.rpt
check_antennas -report_file $build_dir/reports/8_route.antenna.rpt

save_stage 8_route
