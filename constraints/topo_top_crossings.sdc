# Top clock crossings and asynchronous resets

# Collect the top's own registers of each clock, leaving out the tiles, which hold both clocks
proc own_registers {clock} {
  set own {}
  foreach cell [all_registers -clock $clock] {
    if {![get_property $cell is_macro]} {
      lappend own $cell
    }
  }
  return $own
}
set ring_registers [own_registers ring_clk]
set main_registers [own_registers clk]

# Bound ring-to-main paths to one clk period, because they end on synchronizer first stages or on configuration held still while the synchronized request copies it
set_max_delay 941 -ignore_clock_latency -from $ring_registers -to $main_registers
# Skip hold on them, since the first stages resolve late arrivals and the held data does not change near a sampling edge
set_false_path -hold -from $ring_registers -to $main_registers
# Bound main-to-ring paths to one clk period, because they end on synchronizer first stages or on snapshot registers held still until the acknowledge crosses back
set_max_delay 941 -ignore_clock_latency -from $main_registers -to $ring_registers
# Skip hold on them for the same reason
set_false_path -hold -from $main_registers -to $ring_registers

# Bound the asserting edge of each external reset, which enters its synchronizer at any time
set_max_delay 941 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Skip hold on the resets, which the synchronizers release on their own clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
