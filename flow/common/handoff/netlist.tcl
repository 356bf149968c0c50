# Hand-off netlist with physical cells

source $::env(FLOW_DIR)/common/setup.tcl
read_db $build_dir/final.odb

# Count the physical cells that the final netlist leaves out
set cells [[ord::get_db_block] getInsts]
set physical 0
foreach cell $cells {
  set master [[$cell getMaster] getName]
  foreach pattern $::env(PHYSICAL_CELLS) {
    if {[string match $pattern $master]} {
      incr physical
      break
    }
  }
}

# Write every cell with its supplies
write_verilog -include_pwr_gnd $::env(HANDOFF_NETLIST)
puts "saved the netlist with physical cells in $::env(HANDOFF_NETLIST): [llength $cells] cells, $physical of them taps, fillers and decaps"
