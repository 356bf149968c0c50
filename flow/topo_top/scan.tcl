# Top scan chains

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
load_stage 2_spares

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

# Run chain j from scan_in straight through the tiles, then from the last tile through its band of top flops to
# scan_out, so that every tile's scan input keeps the driver that the RTL gives it
set chain 0
foreach {source share} $::env(SCAN_SHARES) {
  set flops [lsort -integer -index 1 [dict get $domains $source]]
  set length [expr {int(ceil(double([llength $flops]) / $share))}]
  for {set part 0} {$part < $share} {incr part} {
    set band [order_chain [lrange $flops [expr {$part * $length}] [expr {($part + 1) * $length - 1}]] $::env(SCAN_AVOID_LAST)]

    # Rename the net that the port leaves, so that it does not read as the port's own in the netlist
    set output [$block findBTerm "scan_out\[$chain\]"]
    set net [$output getNet]
    $output disconnect
    $net rename "scan_tail_$chain"

    # Stitch the band between the last tile and scan_out
    foreach flop $band {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_net_[$flop getName]"]
        [$flop findITerm QN] connect $net
      }
    }
    $output connect $net
    puts "scan: chain $chain on $source holds [llength $band] top flops after the tiles"
    incr chain
  }
}

save_stage 3_scan
write_verilog $build_dir/3_scan.v
