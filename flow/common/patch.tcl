# Metal-only ECO on the final layout

source $::env(FLOW_DIR)/$::env(LEVEL)/corners.tcl
read_db $::env(PATCH_BASE)/final.odb
apply_router_settings
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]

# Find an instance's pin, or stop
proc patch_pin {instance pin} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL"} {
    error "patch: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: no pin $pin on $instance"
  }
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend ::kept $inst
  }
  return $iterm
}

set ::kept {}
set ::kept_nets {}

# Read the patch: new nets, and pins taken off or put on nets, a net given by name or as @INSTANCE/PIN
global_route -start_incremental
set touched {}
set file [open $::env(PATCH_FILE)]
set number 0
while {[gets $file line] >= 0} {
  incr number
  set words [regexp -inline -all {\S+} [regsub {#.*$} $line ""]]
  if {[llength $words] == 0} {
    continue
  }
  switch -- [lindex $words 0]:[llength $words] {
    net:2 {
      if {[$block findNet [lindex $words 1]] ne "NULL"} {
        error "patch: line $number: net [lindex $words 1] exists"
      }
      odb::dbNet_create $block [lindex $words 1]
      lappend touched [lindex $words 1]
    }
    disconnect:3 {
      set iterm [patch_pin {*}[lrange $words 1 2]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "patch: line $number: [join [lrange $words 1 2] /] is on no net"
      }
      lappend touched [$net getName]
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::kept_nets $net
      }
      $iterm disconnect
    }
    connect:4 {
      set iterm [patch_pin {*}[lrange $words 1 2]]
      if {[$iterm getNet] ne "NULL"} {
        error "patch: line $number: [join [lrange $words 1 2] /] is still on [[$iterm getNet] getName]"
      }
      set name [lindex $words 3]
      if {[regexp {^@(.+)/([^/]+)$} $name -> instance pin]} {
        set net [[patch_pin $instance $pin] getNet]
      } else {
        set net [$block findNet $name]
      }
      if {$net eq "NULL"} {
        error "patch: line $number: no net $name"
      }
      if {[$net isDoNotTouch]} {
        $net setDoNotTouch 0
        lappend ::kept_nets $net
      }
      $iterm connect $net
      lappend touched [$net getName]
    }
    default {
      error "patch: line $number: unparsed: $line"
    }
  }
}
close $file
set touched [lsort -unique $touched]

# Keep the spares that the patch used as they were kept before
foreach inst [lsort -unique $::kept] {
  $inst setDoNotTouch 1
}

# Drop the wires of the touched nets and route them again, curing antennas with metal alone
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build_dir/reports/patch.congestion.rpt
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -bridge_antennas -output_drc $build_dir/reports/patch.drc.rpt
check_antennas -report_file $build_dir/reports/patch.antenna.rpt
puts "patch: [llength $touched] nets routed again: [join $touched {, }]"
foreach net [lsort -unique $::kept_nets] {
  $net setDoNotTouch 1
}

# Write the patched layout before extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $::env(PHYSICAL_CELLS) $build_dir/final.v

# Extract and time both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_spef $build_dir/final.spef
report_corners patch
puts "saved the patched layout"
