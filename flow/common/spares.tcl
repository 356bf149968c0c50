# ECO reserve islands

source $::env(FLOW_DIR)/common/scan.tcl

# Free intervals: each row's box and the instances that will not move
proc spare_rows {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
  }
  set rows [lsort -integer -index 1 [lsort -integer -index 0 $rows]]
  set ::spare_rows $rows
  set ::spare_taken [lrepeat [llength $rows] {}]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    spare_take [$inst getBBox]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      spare_take [$blockage getBBox]
    }
  }
}

# Mark a box as taken on every row it crosses
proc spare_take {box} {
  set index 0
  foreach row $::spare_rows {
    lassign $row y x0 x1 orient site top
    if {[$box yMin] < $top && [$box yMax] > $y && [$box xMin] < $x1 && [$box xMax] > $x0} {
      set taken [lindex $::spare_taken $index]
      lappend taken [list [$box xMin] [$box xMax]]
      lset ::spare_taken $index $taken
    }
    incr index
  }
}

# The free site nearest to x in one row for a cell of this width, or an empty string
proc spare_free_site {index x width limit} {
  lassign [lindex $::spare_rows $index] y x0 x1 orient site
  set start [expr {$x0 + (($x - $x0) / $site) * $site}]
  set taken [lindex $::spare_taken $index]
  for {set step 0} {$step * $site <= $limit} {incr step} {
    foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      if {$candidate < $x0 || $candidate + $width > $x1} {
        continue
      }
      set clear 1
      foreach span $taken {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return ""
}

# Place a cell at the free site nearest to a point, fixed
proc spare_place {inst cx cy limit} {
  set width [[$inst getMaster] getWidth]
  set best ""
  set index 0
  foreach row $::spare_rows {
    lassign $row y x0 x1 orient site top
    set dy [expr {abs($y - $cy)}]
    if {$dy <= $limit && ($best eq "" || $dy < [lindex $best 0])} {
      set x [spare_free_site $index [expr {$cx - $width / 2}] $width $limit]
      if {$x ne ""} {
        set cost [expr {$dy + abs($x + $width / 2 - $cx)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index $x]
        }
      }
    }
    incr index
  }
  if {$best eq ""} {
    error "spares: no free site for [$inst getName] within [expr {$limit / 1000.0}] um"
  }
  lassign $best cost index x
  lassign [lindex $::spare_rows $index] y x0 x1 orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  spare_take [$inst getBBox]
}

# Create one cell, or stop when the cell is missing
proc spare_cell {master name} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "spares: no cell $master"
  }
  return [odb::dbInst_create [ord::get_db_block] $cell $name]
}

# Choose the islands and build them
proc build_spares {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clocks $::env(SPARE_FLOPS)

  # Registers at legal sites, because global placement leaves some over the blocks; the cells go back after
  set saved {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend saved [list $inst [$inst getLocation] [$inst getOrient]]
    }
  }
  detailed_placement

  # Registers with their clock port, the rows and the blocked boxes
  set table [open $::build_dir/reports/spare_sites.txt w]
  set registers 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFF)} $master] || [string match "spare_*" [$inst getName]]} {
      continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
      error "spares: no clock port found for [$inst getName]"
    }
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    puts $table "register [$inst getName] $source [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
    incr registers
  }
  spare_rows
  foreach row $::spare_rows {
    lassign $row y x0 x1 orient site top
    puts $table "row $x0 $y $x1 $top"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $table "blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      puts $table "blocked [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  close $table
  foreach item $saved {
    lassign $item inst location orient
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
  }
  if {[info exists ::env(SPARE_ISLAND_GRID)] && [llength $::env(SPARE_ISLAND_GRID)] == 2} {
    set choice [list --grid {*}$::env(SPARE_ISLAND_GRID)]
  } else {
    set choice [list --reach [expr {int($::env(SPARE_COVER_REACH) * $dbu)}] --pitch [expr {int($::env(SPARE_GRID) * $dbu)}]]
  }
  exec python3 scripts/spare_islands.py $::build_dir/reports/spare_sites.txt {*}$choice \
    --out $::build_dir/reports/spare_islands.txt >@ stdout

  # Each island's cells, placed around its site
  set scan_en [$block findNet scan_en]
  set limit [expr {int(20 * $dbu)}]
  set made {}
  set area 0
  set file [open $::build_dir/reports/spare_islands.txt]
  set islands [split [string trim [read $file]] "\n"]
  close $file
  set slow_islands {}
  foreach {clock share} [lrange $clocks 2 end] {
    set ranked {}
    foreach line $islands {
      set pairs [lassign $line index cx cy]
      set count 0
      regexp "(?:^| )$clock=(\\d+)" $pairs -> count
      lappend ranked [list $index $count]
    }
    set ranked [lsort -integer -decreasing -index 1 $ranked]
    dict set slow_islands $clock [lmap item [lrange $ranked 0 [expr {$share - 1}]] {lindex $item 0}]
  }
  foreach line $islands {
    set pairs [lassign $line index cx cy]
    set tag [format "spare_i%02d" $index]
    set low [odb::dbNet_create $block ${tag}_lo]
    set high [odb::dbNet_create $block ${tag}_hi]
    set cells {}

    # Scan flops: the first clock's in every island, each other clock's in the islands nearest to most of its
    # registers
    set flops {}
    foreach {clock share} $clocks {
      set count 0
      if {$clock eq [lindex $clocks 0]} {
        set count $share
      } elseif {[lsearch -exact [dict get $slow_islands $clock] $index] >= 0} {
        set count 1
      }
      for {set n 0} {$n < $count} {incr n} {
        set flop [spare_cell $::env(SPARE_FLOP) ${tag}_ff_${clock}_$n]
        [$flop findITerm D] connect $low
        [$flop findITerm SE] connect $scan_en
        [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
        lappend cells $flop
      }
    }

    # Gates, every input tied low, outputs open
    set n 0
    foreach {master count} $::env(SPARE_GATES) {
      for {set k 0} {$k < $count} {incr k} {
        set gate [spare_cell $master ${tag}_g[format %02d $n]]
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        lappend cells $gate
        incr n
      }
    }

    # Tie cells
    set tie_low [spare_cell $::env(SPARE_TIE_LO) ${tag}_tie_lo]
    [$tie_low findITerm L] connect $low
    set tie_high [spare_cell $::env(SPARE_TIE_HI) ${tag}_tie_hi]
    [$tie_high findITerm H] connect $high
    lappend cells $tie_low $tie_high

    foreach cell $cells {
      spare_place $cell $cx $cy $limit
      set master [$cell getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      lappend made $cell
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
  }
  global_connect

  # Keep the gates and ties from repair and resizing; flops stay free for the tree builder
  foreach cell $made {
    if {![string match "*_ff_*" [$cell getName]]} {
      $cell setDoNotTouch 1
    }
  }

  # Share of the level's own cell area, physical cells and blocks left out
  set logic 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    set logic [expr {$logic + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "spares: %d islands for %d registers, %d cells, %.2f um2, %.2f%% of %.1f um2 of own cells" \
    [llength $islands] $registers [llength $made] $area [expr {100.0 * $area / $logic}] $logic]
}
