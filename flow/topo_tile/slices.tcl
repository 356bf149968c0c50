# Tile slice placement

source $::env(FLOW_DIR)/common/setup.tcl
load_stage 3_scan
load_constraints

# Read the core and its rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_x1 [$core xMax]
set rows [lsort -integer -index 0 [lmap row [$block getRows] {list [lindex [$row getOrigin] 1] [$row getOrient] [[$row getSite] getHeight]}]]
set row_count [llength $rows]

# Split a register name into unit, word and bit
proc register_key {name} {
  set plain [string map {\\ ""} $name]
  regsub {\$.*$} $plain "" plain
  if {![regexp {^([^.]+)\.(.*)$} $plain -> unit register]} {
    return ""
  }
  if {![regexp {^(.*)\[(\d+)\]$} $register -> word bit]} {
    return [list $unit $register 0]
  }
  return [list $unit $word $bit]
}

# Split words wider than the widest datapath word into lanes of the mass width
proc lane_key {key widths} {
  lassign $key unit word bit
  if {[dict get $widths $unit $word] <= $::env(SLICE_MAX_BITS)} {
    return $key
  }
  set lane_bits $::env(SLICE_LANE_BITS)
  return [list $unit "$word\[lane [expr {$bit / $lane_bits}]\]" [expr {$bit % $lane_bits}]]
}

# Collect registers and cell area by unit
set unit_area {}
set registers {}
set widths {}
foreach inst [$block getInsts] {
  set key [register_key [$inst getName]]
  if {$key eq ""} {
    continue
  }
  set unit [lindex $key 0]
  set master [$inst getMaster]
  dict incr unit_area $unit [expr {[$master getWidth] * [$master getHeight] / 1000}]
  if {[string match "SDFH*" [$master getName]]} {
    dict lappend registers $unit [list {*}$key $inst]
    lassign $key unit word bit
    set width [expr {$bit + 1}]
    if {[dict exists $widths $unit $word]} {
      set width [expr {max($width, [dict get $widths $unit $word])}]
    }
    dict set widths $unit $word $width
  }
}
dict for {unit items} $registers {
  dict set registers $unit [lmap item $items {list {*}[lane_key [lrange $item 0 2] $widths] [lindex $item 3]}]
}

# Give each unit of the pipeline a span of the core width by its area, west to east
set pipeline {}
set pipeline_area 0
foreach unit $::env(UNIT_ORDER) {
  if {[dict exists $unit_area $unit]} {
    lappend pipeline $unit
    incr pipeline_area [dict get $unit_area $unit]
  }
}
set spans {}
set x $core_x0
foreach unit $pipeline {
  set width [expr {($core_x1 - $core_x0) * double([dict get $unit_area $unit]) / $pipeline_area}]
  dict set spans $unit [list [expr {int($x)}] [expr {int($x + $width)}]]
  puts [format "slices: %s spans %.1f to %.1f um" $unit [expr {$x / $dbu}] [expr {($x + $width) / $dbu}]]
  set x [expr {$x + $width}]
}

# Keep a free list of each row, with taps, endcaps and the fixed spare cells already in it
set occupied [lrepeat $row_count {}]
foreach inst [$block getInsts] {
  if {![string match "TAPCELL*" [[$inst getMaster] getName]] && [$inst getPlacementStatus] ne "FIRM"} {
    continue
  }
  set box [$inst getBBox]
  set row [expr {([$box yMin] - [lindex $rows 0 0]) / [lindex $rows 0 2]}]
  set intervals [lindex $occupied $row]
  lappend intervals [list [$box xMin] [$box xMax]]
  lset occupied $row $intervals
}

# Find the free site nearest to x in a row for a cell of this width
proc free_site {row x width low high} {
  set site 54
  set x [expr {$x / $site * $site}]
  for {set step 0} {$step < 4000} {incr step} {
    foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
      if {$candidate < $low || $candidate + $width > $high} {
        continue
      }
      set clear 1
      foreach interval [lindex $::occupied $row] {
        if {$candidate < [lindex $interval 1] && $candidate + $width > [lindex $interval 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set intervals [lindex $::occupied $row]
        lappend intervals [list $candidate [expr {$candidate + $width}]]
        lset ::occupied $row $intervals
        return $candidate
      }
    }
  }
  return ""
}

# Place a register at a fixed site and note it
proc fix_register {inst row x} {
  lassign [lindex $::rows $row] y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Give each bit band rows in proportion to its registers, one at least
set band_load {}
set sliced 0
foreach unit $::env(SLICE_UNITS) {
  foreach register [dict get $registers $unit] {
    dict incr band_load [lindex $register 2]
    incr sliced
  }
}
set bit_count [expr {[tcl::mathfunc::max {*}[dict keys $band_load]] + 1}]
set free_rows [expr {$row_count - $bit_count}]
set band_start {}
set band_height {}
set row 0
for {set bit 0} {$bit < $bit_count} {incr bit} {
  set load [expr {[dict exists $band_load $bit] ? [dict get $band_load $bit] : 0}]
  set height [expr {1 + int(double($free_rows) * $load / $sliced)}]
  lappend band_start $row
  lappend band_height $height
  incr row $height
}
puts "slices: $bit_count bit bands over $row of $row_count rows, [lindex $band_height 0] rows for bit 0 and [lindex $band_height end] for bit [expr {$bit_count - 1}]"

# Put bit b of every word in row band b, with the words of a unit west to east in placement order
set sites [open $build_dir/reports/slice_sites.csv w]
puts $sites "instance,unit,word,bit,column,x_um,y_um"
set placed 0
foreach unit $::env(SLICE_UNITS) {
  lassign [dict get $spans $unit] span_x0 span_x1
  set words {}
  foreach register [dict get $registers $unit] {
    lassign $register unit word bit inst
    dict lappend words $word [list $bit $inst]
  }
  set ranked {}
  dict for {word bits} $words {
    set total 0
    foreach item $bits {
      incr total [lindex [[lindex $item 1] getLocation] 0]
    }
    lappend ranked [list [expr {$total / [llength $bits]}] $word]
  }
  set ranked [lmap item [lsort -integer -index 0 $ranked] {lindex $item 1}]
  set band_rows [tcl::mathfunc::min {*}[lrange $band_height 0 [expr {$::env(SLICE_LANE_BITS) - 1}]]]
  set columns [expr {int(ceil(double([llength $ranked]) / $band_rows))}]
  set pitch [expr {double($span_x1 - $span_x0) / $columns}]
  puts [format "slices: %s has %d words in %d columns at %.2f um" $unit [llength $ranked] $columns [expr {$pitch / $dbu}]]
  set index 0
  foreach word $ranked {
    set column [expr {$index / $band_rows}]
    set offset [expr {$index % $band_rows}]
    set target [expr {int($span_x0 + ($column + 0.5) * $pitch)}]
    foreach item [lsort -integer -index 0 [dict get $words $word]] {
      lassign $item bit inst
      set row [expr {[lindex $band_start $bit] + $offset % [lindex $band_height $bit]}]
      set width [[$inst getMaster] getWidth]
      set x [free_site $row [expr {$target - $width / 2}] $width $core_x0 $core_x1]
      if {$x eq ""} {
        error "slices: no free site for [$inst getName]"
      }
      fix_register $inst $row $x
      puts $sites [format "%s,%s,%s,%d,%d,%.3f,%.3f" [$inst getName] $unit $word $bit $column \
        [expr {double($x) / $dbu}] [expr {double([lindex $rows $row 0]) / $dbu}]]
      incr placed
    }
    incr index
  }
}
close $sites
puts "slices: $placed registers fixed at their sites"

# Put the ring node and shadow registers in rows along the north edge, above the compares
set north_x0 [lindex [dict get $spans $::env(NORTH_FROM)] 0]
set north [list]
foreach unit $::env(NORTH_UNITS) {
  if {[dict exists $registers $unit]} {
    lappend north {*}[dict get $registers $unit]
  }
}
set north [lsort -integer -index 0 [lmap item $north {list [lindex [[lindex $item 3] getLocation] 0] [lindex $item 3]}]]
set row [expr {$row_count - 1}]
set x $north_x0
foreach item $north {
  set inst [lindex $item 1]
  set width [[$inst getMaster] getWidth]
  if {$x + $width > $core_x1} {
    incr row -1
    set x $north_x0
  }
  set spot [free_site $row $x $width $north_x0 $core_x1]
  while {$spot eq ""} {
    incr row -1
    set spot [free_site $row $north_x0 $width $north_x0 $core_x1]
  }
  fix_register $inst $row $spot
  set x [expr {$spot + $width}]
}
puts "slices: [llength $north] ring node registers along the north edge down to row $row"

# Place the rest around the fixed registers
global_placement -timing_driven -density $::env(PLACE_DENSITY)

report_stage_timing 4_slices
save_stage 4_slices
