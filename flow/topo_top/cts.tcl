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
source $::env(FLOW_DIR)/common/clock_rule.tcl

if {$::env(CLOCK_TREE) eq "trunk"} {
  # Build the trunks to the tile pins and taps, and legalize their buffers
  source $::env(FLOW_DIR)/topo_top/clock_trunk.tcl
  source $::env(FLOW_DIR)/topo_top/clock_balance.tcl
  detailed_placement

  # Build trees below the register taps and behind every clock gate; gate taps and tile pins keep the trunk alone
  set gated {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gated [[[$inst findITerm GCLK] getNet] getName]
    }
  }
  clock_tree_synthesis -buf_list $::env(TRUNK_TREE_BUFFERS) -root_buf $::env(TRUNK_NODE_BUFFER) -apply_ndr none \
    {*}$::env(CTS_TREE_ARGS) -clk_nets [concat [lsearch -all -inline -not $tap_nets *_gates*] $gated]

  # Route every clock net with double spacing, and the trunk with wide wires as well
  proc apply_clock_rules {} {
    apply_clock_rule $::env(CLOCK_RULE)
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule $::env(TRUNK_RULE)] eq "NULL"} {
      create_ndr -name $::env(TRUNK_RULE) -spacing *2 -width *2
    }
    set rule [$block findNonDefaultRule $::env(TRUNK_RULE)]
    foreach name $::trunk_nets {
      [$block findNet $name] setNonDefaultRule $rule
    }
  }
  apply_clock_rules
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(CLOCK_ROUTING_LAYERS)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

  # Delay the early trees of each clock towards its latest, timed on a first global route, in up to three rounds
  set ::clock_tree_built 1
  load_constraints
  set_wire_rc -clock -layer M5
  proc root_drivers {nets} {
    set block [ord::get_db_block]
    lmap name $nets { [[[$block findNet $name] getFirstOutput] getInst] getName }
  }
  set clk_roots [concat $clk_roots [root_drivers [lsearch -all -inline $tap_nets clk_tap*]]]
  set ring_roots [concat $ring_roots [root_drivers [lsearch -all -inline $tap_nets ring_tap*]]]
  set clk_insertion [tile_insertion [lindex $::env(MACRO_LIBS) 0] clk]
  set ring_insertion [tile_insertion [lindex $::env(MACRO_LIBS) 0] ring_clk]
  file delete $build_dir/reports/6_cts.balance.rpt
  for {set round 1} {$round <= 3} {incr round} {
    global_route
    estimate_parasitics -global_routing
    set added [balance_clock clk $clk_roots $clk_insertion $::env(CLOCK_PAD_BUFFER) $::env(CLOCK_PAD_STEP)]
    incr added [balance_clock ring_clk $ring_roots $ring_insertion $::env(CLOCK_PAD_BUFFER) $::env(CLOCK_PAD_STEP)]
    detailed_placement
    apply_clock_rules
    if {$added == 0} {
      break
    }
  }
  global_route
  estimate_parasitics -global_routing
  report_balance clk $clk_roots $clk_insertion $build_dir/reports/6_cts.balance.rpt
  report_balance ring_clk $ring_roots $ring_insertion $build_dir/reports/6_cts.balance.rpt
} else {
  # Build both trees, the tiles' clock pins balanced by the insertion delay of their timing views
  clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) -apply_ndr none {*}$::env(CTS_TREE_ARGS)

  # Route every clock net with double spacing
  apply_clock_rule $::env(CLOCK_RULE)
}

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

# Keep the spare flops too from repair and resizing, now that the tree reaches them
keep_spares

# Time the ports against the built tree
set ::clock_tree_built 1
load_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1 > $build_dir/reports/6_cts.skew.rpt
report_clock_latency -include_internal_latency -digits 1 > $build_dir/reports/6_cts.latency.rpt
report_corners 6_cts_tree
report_unit_clocks 6_cts_tree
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
