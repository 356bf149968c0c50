# Router settings

# Leave out the router's own crosstalk cures, the buffers on nets over and into the tiles and ahead of resets,
# because sign-off times by the cells' tables without coupling and no limit asks for them
if {[info exists ::env(ROUTER_NOISE_CURES)] && !$::env(ROUTER_NOISE_CURES)} {
  set_signoff_parts -noise_cures 0
}

# Give setup slack beyond the target to area in timed placement and setup repair, where the level asks for it
if {[info exists ::env(ROUTER_SPEND_SLACK)] && $::env(ROUTER_SPEND_SLACK)} {
  set_opt_config -spend_slack 1
}

# Even out standing clock trees by skew alone, a few rounds
proc even_clock_trees {skew} {
  repair_clock_tree -max_skew $skew -no_timing -rounds 3
}

# Options of hold repair: aim missed ends past the margin, and pad only the ends that miss it, because by default
# the router also pads ends that already meet the margin, to keep slack in hand
proc hold_repair_options {beyond} {
  set options {}
  if {$beyond > 0} {
    lappend options -hold_beyond $beyond
  }
  if {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY)} {
    lappend options -hold_missed_only
  }
  return $options
}

# Detailed route with the given nets routed first, so that they give way last
proc route_details_first {first args} {
  detailed_route {*}$args -first_nets $first
}
