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

# Take objects west, send decision and readout east, and put ring and test ports north
set_io_pin_constraint -pin_names [edge_pins $::env(WEST_PINS)] -region left:*
set_io_pin_constraint -pin_names [edge_pins $::env(EAST_PINS)] -region right:*
set_io_pin_constraint -pin_names [edge_pins $::env(NORTH_PINS)] -region top:*

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 0.144 -corner_avoidance 2
