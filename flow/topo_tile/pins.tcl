# Tile pins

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

# Take inputs and clocks on the west edge, send results, ring and scan east
set_io_pin_constraint -pin_names [edge_pins $::env(WEST_PINS)] -region left:*
set_io_pin_constraint -pin_names [edge_pins $::env(EAST_PINS)] -region right:*

place_pins -hor_layers $::env(PIN_LAYERS) -ver_layers M5 -min_distance 0.144 -corner_avoidance 2
