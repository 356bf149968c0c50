# Top scan chains

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
load_stage 2_place

set block [ord::get_db_block]

# Sort the top's own scan flops by clock domain, south to north
set domains {}
foreach inst [$block getInsts] {
  if {![string match "SDFH*" [[$inst getMaster] getName]]} {
    continue
  }
  set location [$inst getLocation]
  dict lappend domains [clock_source [$inst findITerm CLK]] [list [lindex $location 0] [lindex $location 1] $inst]
}

# Run chain j from scan_in through half of its top flops, the tiles, and the other half to scan_out
set chain 0
foreach {source share} $::env(SCAN_SHARES) {
  set flops [lsort -integer -index 1 [dict get $domains $source]]
  set length [expr {int(ceil(double([llength $flops]) / $share))}]
  for {set part 0} {$part < $share} {incr part} {
    set band [order_chain [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]] $::env(SCAN_AVOID_LAST)]
    set half [expr {[llength $band] / 2}]
    set head [lrange $band 0 [expr {$half - 1}]]
    set tail [lrange $band $half end]

    # Head: scan_in to the first tile
    set input [$block findBTerm "scan_in\[$chain\]"]
    set net [$input getNet]
    set first_tile [lindex [$net getITerms] 0]
    $first_tile disconnect
    foreach flop $head {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    $first_tile connect $net

    # Tail: the last tile to scan_out
    set output [$block findBTerm "scan_out\[$chain\]"]
    set net [$output getNet]
    $output disconnect
    foreach flop $tail {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
    }
    $output connect $net
    puts "scan: chain $chain on $source holds [llength $head] top flops before the tiles and [llength $tail] after"
    incr chain
  }
}

save_stage 3_scan
write_verilog $build_dir/3_scan.v
