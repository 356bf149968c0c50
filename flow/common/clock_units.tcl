# Clock arrival by unit at a stage, in the measure of the clock report: the late arrival of the rising edge without
# the derates, at SS and FF, on the parasitics already loaded

# Group of a clock pin: the unit of a register, the tile clock pins, or the spares
proc clock_unit_of {pin} {
  if {[regexp {^g_tile\[\d+\]\.u_tile/} $pin]} {
    return "tile clock pins"
  }
  if {[string match "spare_*" $pin]} {
    return "spares"
  }
  return [lindex [split $pin "./"] 0]
}

# Late arrival of the rising edge of a clock at a pin in one scene, in ps
proc clock_late_arrival {pin clock scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] {%f:%f} early late] != 2} {
    error "clock_units: no arrival of $clock at $pin in $text"
  }
  return $late
}

# Set the derates of the clock constraints again
proc restore_derates {} {
  set file [open constraints/topo_clocks.sdc]
  foreach line [split [read $file] "\n"] {
    if {[string match "set_timing_derate *" $line]} {
      eval $line
    }
  }
  close $file
}

# Write reports/NAME.clock_units.rpt: the mean, earliest, latest arrival and the skew of each group's clock pins, for
# each clock and corner, with the derates off for the report alone
proc report_unit_clocks {name} {
  unset_timing_derate
  set report [open $::build_dir/reports/$name.clock_units.rpt w]
  puts $report "Clock arrival by group at $name: late arrival of the rising edge without the derates, ps"
  foreach clock $::env(CLOCK_PORTS) {
    set groups {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
      set group [clock_unit_of [get_full_name $pin]]
      if {$group ne "tile clock pins"} {
        lappend groups $group [get_full_name $pin]
      }
    }
    foreach inst [get_cells -hierarchical g_tile*] {
      set pin [get_pins -quiet [get_full_name $inst]/$clock]
      if {[llength $pin]} {
        lappend groups "tile clock pins" [get_full_name $pin]
      }
    }
    set pins {}
    foreach {group pin} $groups {
      dict lappend pins $group $pin
    }
    foreach corner $::corners {
      puts $report ""
      puts $report [format "%-18s %-20s %6s %8s %8s %8s %6s" $clock "group ($corner)" pins mean earliest latest skew]
      set all {}
      foreach group [lsort [dict keys $pins]] {
        set times [lmap pin [lsort -unique [dict get $pins $group]] { clock_late_arrival $pin $clock $corner }]
        if {$group ne "tile clock pins"} {
          lappend all {*}$times
        }
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts $report [format "%-18s %-20s %6d %8.1f %8.1f %8.1f %6.1f" $clock $group [llength $times] \
          [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $low $high [expr {$high - $low}]]
      }
      if {[llength $all]} {
        set low [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        puts $report [format "%-18s %-20s %6d %8.1f %8.1f %8.1f %6.1f" $clock "all registers" [llength $all] \
          [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] $low $high [expr {$high - $low}]]
      }
    }
  }
  close $report
  restore_derates
  puts "clock units of $name written"
}
