# Top clock trees

source $::env(FLOW_DIR)/topo_top/corners.tcl
source $::env(FLOW_DIR)/common/scan.tcl
load_stage 5_placed
load_constraints

# Buffer each port that meets a gate or a register directly, so that every switching port has a driver or load of
# its own, and keep every buffer at a port, which later repairs would otherwise take out where it gains no time
set block [ord::get_db_block]
set buffered 0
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
  } else {
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name port_in -net_name port_in
  }
  incr buffered
}
set kept {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [lsearch -exact $::env(CLOCK_PORTS) [$bterm getName]] >= 0} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    lappend kept [[$iterm getInst] getName]
  }
}
set_dont_touch [get_cells [lsort -unique $kept]]
puts "cts: $buffered ports buffered, [llength [lsort -unique $kept]] port buffers kept"

# Estimate clock wires on M5, where the trunks run, instead of the kit's average
set_wire_rc -clock -layer M5

# Build both trees, the tiles' clock pins balanced by the insertion delay of their timing views
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -apply_ndr none {*}$::env(CTS_TREE_ARGS)

# Route every clock net with double spacing
source $::env(FLOW_DIR)/common/clock_rule.tcl
apply_clock_rule $::env(CLOCK_RULE)

# Find the runs of top flops of a chain behind the tile that it leaves last
proc chain_tail_runs {chain} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set runs [chain_runs [[$inst findITerm "scan_out\[$chain\]"] getNet]]
      if {[llength $runs] > 0} {
        return $runs
      }
    }
  }
  error "cts: chain $chain reaches no top flop"
}

# Order the top's part of each scan chain by leaf clock net, now that the leaves are known
set links 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set runs [chain_tail_runs $chain]
  foreach run $runs {
    incr links [reorder_by_leaf $run]
  }
  puts "cts: chain $chain holds [llength [concat {*}$runs]] top flops in [llength $runs] runs"
}
puts "cts: $links scan links moved to follow the clock leaves"

# Time the ports against the built tree
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/reports/6_cts.skew.rpt
report_clock_latency -include_internal_latency -digits 1 > $build_dir/reports/6_cts.latency.rpt
report_corners 6_cts_tree
report_hold_classes 6_cts_tree FF $::env(HOLD_MARGIN)
report_hold_classes 6_cts_tree_ss SS $::env(HOLD_MARGIN)

# Repair slew and load, then setup and hold at both corners
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(HOLD_MARGIN)

# Legalize what the repairs added
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 6_cts
report_added_cells 6_cts
save_stage 6_cts
