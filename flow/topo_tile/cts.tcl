# Tile clock trees

source $::env(FLOW_DIR)/topo_tile/corners.tcl
load_stage 5_placed
load_constraints

# Free the slice registers for the tree builder, which stops at a flop under dont_touch
set block [ord::get_db_block]
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    lappend fixed [$inst getName]
  }
}
unset_dont_touch [get_cells $fixed]

# Buffer each port that meets a gate or a register directly, so that every switching port has a driver or load of
# its own; output buffers are kept, because setup repair takes out buffers that gain no time
set buffered 0
set kept {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [lsearch -exact $::env(CLOCK_PORTS) [$bterm getName]] >= 0} {
    continue
  }
  set net [$bterm getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    insert_buffer -load_pins [get_ports [$bterm getName]] -buffer_cell $::env(PORT_BUFFER) -buffer_name port_out -net_name port_out
    lappend kept [[lindex [[$bterm getNet] getITerms] 0] getInst]
  } else {
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER)
  }
  incr buffered
}
foreach inst $kept {
  $inst setDoNotTouch 1
}
puts "cts: $buffered ports buffered, [llength $kept] output buffers kept"

# Estimate clock wires on M5, where the trunks run, instead of the kit's average
set_wire_rc -clock -layer M5

# Build both trees, gated branches balanced against the free ones
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -apply_ndr none {*}$::env(CTS_TREE_ARGS)

# Order each scan chain's runs by leaf clock net, now that the leaves are known, so that most shift links launch
# and capture on one leaf and need no hold cell
source $::env(FLOW_DIR)/common/scan.tcl
set links 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set runs [chain_runs [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  foreach run $runs {
    incr links [reorder_by_leaf $run]
  }
  puts "cts: chain $chain holds [llength [concat {*}$runs]] flops in [llength $runs] runs"
}
puts "cts: $links scan links moved to follow the clock leaves"

# Route every clock net with double spacing
source $::env(FLOW_DIR)/common/clock_rule.tcl
apply_clock_rule $::env(CLOCK_RULE)

# Time the ports against the built tree
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/reports/6_cts.skew.rpt
report_corners 6_cts_tree
report_hold_classes 6_cts_tree FF $::env(HOLD_MARGIN)

# Repair slew and load, then setup and hold at both corners
set_dont_touch [get_cells $fixed]
repair_limits
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)

# Legalize what the repairs added
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 6_cts
save_stage 6_cts
