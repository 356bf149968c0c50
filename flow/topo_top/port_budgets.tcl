# Earliest arrival at the tiles' input pins in the routed top, for the tile's minimum input delays

set platform_dir $::env(PLATFORM_DIR)
set build_dir $::env(BUILD_DIR)
set design $::env(DESIGN_NAME)
set mode $::env(BUDGET_MODE)
set corner FF
set_thread_count $::env(FLOW_THREADS)

# Read the fast corner alone, with the tile's own fast view
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib*]] 0]
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty [string map [list _ss.lib _ff.lib] $lib]
}
read_verilog $build_dir/final.v
link_design $design
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(FUNC_SDC)
} else {
  read_sdc $::env(SHIFT_SDC)
}
read_spef $build_dir/final.spef

# For each input pin of each tile, the earliest data arrival less the launching register's clock arrival,
# both with the early derate: the driver's clock-to-output and the wire to the pin
set tiles [get_cells -filter "ref_name == $::env(TILE_MASTER)" *]
set ends [find_timing_paths -path_delay min -to [get_pins -of_objects $tiles -filter "direction == input"] \
  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set classes {}
foreach end $ends {
  set pin [get_full_name [$end pin]]
  if {![regexp {/(\w+)(\[\d+\])?$} $pin -> port]} {
    continue
  }
  set start_pin [[[$end path] start_path] pin]
  set start [get_full_name $start_pin]
  # The launching register's earliest clock arrival; a port launches at its own input delay
  set launch 0.0
  if {![$start_pin is_top_level_port]} {
    set clock_pin [lindex [get_pins -of_objects [$start_pin instance] -filter "is_clock"] 0]
    set vertex [lindex [$clock_pin vertices] 0]
    set launch [sta::Path_arrival [sta::vertex_worst_arrival_path_rf $vertex rise min]]
  }
  set delay [expr {([$end data_arrival_time] - $launch) * 1e12}]
  set slack [expr {[$end slack] * 1e12}]
  if {![dict exists $classes $port]} {
    dict set classes $port [list 0 $delay $pin $start $slack]
  }
  lassign [dict get $classes $port] count least least_pin least_start worst
  incr count
  if {$delay < $least} {
    set least $delay
    set least_pin $pin
    set least_start $start
  }
  dict set classes $port [list $count $least $least_pin $least_start [expr {min($worst, $slack)}]]
}

set report [open $build_dir/reports/port_budgets.$mode.rpt w]
puts $report "Earliest arrival at the tiles' input pins after the launching clock, $mode mode, FF with the early derate"
puts $report [format "%-14s %6s %10s %10s  %s" port pins "least ps" "hold ps" "earliest pin and its driver"]
dict for {port figures} $classes {
  lassign $figures count least least_pin least_start worst
  puts $report [format "%-14s %6d %10.1f %10.1f  %s from %s" $port $count $least $worst $least_pin $least_start]
}
close $report

# The earliest path of each port, in full
set paths $build_dir/reports/port_budgets.$mode.paths.rpt
file delete $paths
dict for {port figures} $classes {
  report_checks -path_delay min -to [get_pins [lindex $figures 2]] -format full_clock_expanded -fields {cap slew} -digits 1 >> $paths
}
puts "port budgets: [llength $ends] tile input pins timed in $mode mode"
