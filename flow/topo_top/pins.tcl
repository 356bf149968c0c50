# Top pins

# Expand the port patterns of one edge
proc edge_pins {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return $names
}

# Keep a release's pins where they were, so that a revision of the top fits the same chip
if {[info exists ::env(PIN_PLACEMENT)] && $::env(PIN_PLACEMENT) ne ""} {
  set block [ord::get_db_block]
  set placed 0
  set file [open $::env(PIN_PLACEMENT)]
  foreach line [split [read $file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    lassign $line name layer left bottom right top
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $::env(PIN_PLACEMENT) is not a port of the design"
    }
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] $left $bottom $right $top
    $bpin setPlacementStatus PLACED
    incr placed
  }
  close $file

  # Fail on a port that the file leaves out
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
      error "port [$bterm getName] has no pin in $::env(PIN_PLACEMENT)"
    }
  }
  puts "pins: $placed placed from $::env(PIN_PLACEMENT)"
} else {
  # Take objects west, send decision and readout east, and put ring and test ports north
  set_io_pin_constraint -pin_names [edge_pins $::env(WEST_PINS)] -region left:*
  set_io_pin_constraint -pin_names [edge_pins $::env(EAST_PINS)] -region right:*
  set_io_pin_constraint -pin_names [edge_pins $::env(NORTH_PINS)] -region top:*

  place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.144 -corner_avoidance 2
}
