# Hold misses by interface

# Name the interface of a timing path from its start and end pins
proc path_interface {start end} {
  set from top
  set to top
  if {[regexp {^g_tile\[\d+\]\.u_tile/(\w+)} $end -> pin]} {
    if {[string match scan_* $pin]} {
      return "scan into tiles"
    } elseif {[string match ring_* $pin]} {
      return "ring into tiles"
    }
    return "bus into tiles"
  }
  if {[regexp {^g_tile\[\d+\]\.u_tile/(\w+)} $start -> pin]} {
    if {[string match scan_* $pin]} {
      return "scan out of tiles"
    } elseif {[string match ring_* $pin]} {
      return "ring out of tiles"
    }
    return "results out of tiles"
  }
  if {[string first / $start] < 0} {
    regsub {\[\d+\]$} $start {} port
    return "input $port"
  }
  if {[string first / $end] < 0} {
    return "output ports"
  }
  if {[string match */SI $end]} {
    return "scan links"
  }
  regexp {^(u_\w+)} $start -> from
  regexp {^(u_\w+)} $end -> to
  return "$from to $to"
}

# Count the endpoints under a hold slack by interface, with the worst slack and the summed shortfall of each
proc report_hold_classes {name corner margin} {
  set classes {}
  set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  foreach end $ends {
    set class [path_interface [get_full_name [$end startpoint]] [get_full_name [$end endpoint]]]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $classes $class]} {
      dict set classes $class [list 0 $slack 0.0]
    }
    lassign [dict get $classes $class] count worst shortfall
    dict set classes $class [list [incr count] [expr {min($worst, $slack)}] [expr {$shortfall + $margin - $slack}]]
  }
  set report [open $::build_dir/reports/$name.hold_classes.rpt w]
  puts $report [format "%-34s %9s %11s %14s" "interface ($corner, below $margin ps)" endpoints "worst (ps)" "shortfall (ps)"]
  dict for {class figures} $classes {
    lassign $figures count worst shortfall
    puts $report [format "%-34s %9d %11.1f %14.1f" $class $count $worst $shortfall]
  }
  close $report
  puts "hold classes of $name: [llength $ends] endpoints below $margin ps at $corner"
}

# Count the cells of each kind that the repairs added, by their name prefix
proc report_added_cells {name} {
  set counts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(hold|rebuffer|load_slew|max_length|remap|split|clone|buf|wire)} [$inst getName] -> kind]} {
      dict incr counts $kind
    }
  }
  set report [open $::build_dir/reports/$name.added_cells.rpt w]
  dict for {kind count} $counts {
    puts $report [format "%-12s %7d" $kind $count]
  }
  close $report
}
