# Top clock balance

# Arrival of a clock's rising edge at a pin at SS, midway between early and late
proc rise_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -scene SS -digits 3 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock balance: no arrival of $clock at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# Internal insertion of a tile clock pin from its timing view at a 20 ps slew, midway between its shortest and
# longest tree paths, which the tile pins add to the level's own arrival
proc tile_insertion {view pin} {
  set file [open $view]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "clock balance: no pin $pin in $view"
  }
  set times {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    if {![regexp -start $start "timing_type : $type;\\s*cell_rise\\(\\w+\\) .\\s*values\\(\"(\[^\"\]*)\"" $text -> values]} {
      error "clock balance: no $type of $pin in $view"
    }
    lappend times [lindex [split $values ,] 3]
  }
  mean $times
}

# Registers, clock gates and tile pins that a clock net reaches through buffers
proc net_sinks {net} {
  set found {registers {} gates {} tiles {}}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        dict lappend found tiles $iterm
      } elseif {[string match ICG* [$master getName]]} {
        dict lappend found gates $inst
      } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        dict lappend found registers $iterm
      }
    }
  }
  return $found
}

proc pin_of {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Group every sink by the driver input where a delay can be added for it alone: a tap, a tile spine head or a gate
proc balance_groups {clock roots insertion} {
  set groups {}
  foreach root $roots {
    set inst [[ord::get_db_block] findInst $root]
    set sinks [net_sinks [[$inst findITerm Y] getNet]]
    set times {}
    foreach iterm [dict get $sinks registers] {
      lappend times [rise_arrival [pin_of $iterm] $clock]
    }
    foreach iterm [dict get $sinks tiles] {
      lappend times [expr {[rise_arrival [pin_of $iterm] $clock] + $insertion}]
    }
    if {[llength $times]} {
      lappend groups [list $root/A [mean $times] [llength $times]]
    }
    foreach gate [dict get $sinks gates] {
      set below [net_sinks [[$gate findITerm GCLK] getNet]]
      set gated [lmap iterm [dict get $below registers] {rise_arrival [pin_of $iterm] $clock}]
      if {[llength $gated]} {
        lappend groups [list [$gate getName]/CLK [mean $gated] [llength $gated]]
      }
    }
  }
  return $groups
}

# Delay the early groups of a clock towards its latest one with pad buffers before their drivers
proc balance_clock {clock roots insertion cell step} {
  set groups [balance_groups $clock $roots $insertion]
  set target [tcl::mathfunc::max {*}[lmap group $groups {lindex $group 1}]]
  set added 0
  foreach group $groups {
    lassign $group pin time
    set count [expr {int(($target - $time) / $step)}]
    set inst [[ord::get_db_block] findInst [lindex [split $pin /] 0]]
    lassign [sink_location [$inst findITerm [lindex [split $pin /] end]]] x y
    for {set i 0} {$i < $count} {incr i} {
      set pad [insert_buffer -load_pins [get_pins $pin] -buffer_cell $cell -location [list $x $y] -buffer_name clock_pad -net_name clock_pad]
      [[[[ord::get_db_block] findInst [get_full_name $pad]] findITerm Y] getNet] setSigType CLOCK
      incr added
    }
  }
  foreach group [lrange [lsort -decreasing -real -index 1 $groups] 0 2] {
    puts [format "clock balance: %s latest %s at %.1f ps" $clock [lindex $group 0] [lindex $group 1]]
  }
  puts [format "clock balance: %s, %d groups from %.1f to %.1f ps, %d pad buffers" $clock [llength $groups] \
    [tcl::mathfunc::min {*}[lmap group $groups {lindex $group 1}]] $target $added]
  return $added
}

# Report the spread of a clock's groups
proc report_balance {clock roots insertion file} {
  set out [open $file a]
  foreach group [lsort -real -index 1 [balance_groups $clock $roots $insertion]] {
    puts $out [format "%-10s %-60s %8.1f ps %6d sinks" $clock {*}$group]
  }
  close $out
}
