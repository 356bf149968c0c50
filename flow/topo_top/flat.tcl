# Top flat timing

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set design $::env(DESIGN_NAME)
set_thread_count $::env(FLOW_THREADS)

# Read both corners of the cells, but no view of the tile, whose routed netlist stands in for it
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach flavour {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
    }
  }
}

# Link the routed top with the routed tile in every slot
read_verilog $::env(TILE_NETLIST)
read_verilog $build_dir/final.v
link_design $design

# Time the functional mode, whose crossing bounds take in the tiles' registers too
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Read the top's wires, then the tile's own wires into each copy
read_spef $build_dir/final.spef
set tiles [get_cells -filter "ref_name == $::env(TILE_MASTER)" *]
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
puts "flat: [llength $tiles] tiles linked from their routed netlist and wires"

# Report each corner
set summary [open $build_dir/reports/flat.summary.rpt w]
foreach corner $corners {
  set file $build_dir/reports/flat.[string tolower $corner]
  report_checks -corner $corner -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $file.setup.rpt
  report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $file.hold.rpt
  set line [format "%s setup wns %.1f tns %.1f hold wns %.1f tns %.1f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  puts $summary $line
  puts "timing of flat: $line"
}
close $summary

# Hold at FF through each input of the tiles, the check on the tile's minimum input delays
set budgets [open $build_dir/reports/flat.tile_inputs.rpt w]
puts $budgets [format "%-14s %12s  %s" "tile input" "hold FF (ps)" "worst path"]
foreach port {rst_n obj_valid obj_data ring_rst_n ring_in_valid ring_in_data cfg_apply scan_in} {
  set pins [get_pins -quiet [lmap tile $tiles { string cat [get_full_name $tile] /$port* }]]
  if {![llength $pins]} {
    error "flat: no tile pin $port"
  }
  set ends [find_timing_paths -path_delay min -corner FF -through $pins -group_path_count 1]
  if {![llength $ends]} {
    error "flat: no hold path through the tiles' $port"
  }
  set end [lindex $ends 0]
  puts $budgets [format "%-14s %12.1f  %s to %s" $port [expr {[$end slack] * 1e12}] \
    [get_full_name [[[$end path] start_path] pin]] [get_full_name [$end pin]]]
}
close $budgets

