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
