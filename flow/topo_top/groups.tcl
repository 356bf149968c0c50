# Broadcast copies beside their tiles

# Collect the tiles that a register reaches through at most one inverter or buffer
proc reached_tiles {flop} {
  set tiles {}
  set nets [list [[$flop findITerm QN] getNet]]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[[$inst getMaster] isBlock]} {
          dict set tiles $inst 1
        } elseif {[regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return [dict keys $tiles]
}

# Place one group's registers in a block west of its tiles' pin edge, centred on the tiles, every other site free
proc place_group {flops tiles} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set west [[lindex $tiles 0] getBBox]
  set edge [$west xMin]
  set low [$west yMin]
  set high [$west yMax]
  foreach tile $tiles {
    set box [$tile getBBox]
    set edge [expr {min($edge, [$box xMin])}]
    set low [expr {min($low, [$box yMin])}]
    set high [expr {max($high, [$box yMax])}]
  }
  set right [expr {$edge - int($::env(MACRO_HALO) * $dbu) - int(0.5 * $dbu)}]
  set left [expr {$right - int($::env(GROUP_WIDTH) * $dbu)}]
  set centre [expr {($low + $high) / 2}]

  # Rows of the block, nearest the centre first
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] <= $left && [$box xMax] >= $right} {
      lappend rows [list [expr {abs([$box yMin] - $centre)}] [$box yMin] [$row getOrient] [$row getSite] [$box xMin]]
    }
  }
  set rows [lsort -integer -index 0 $rows]

  # Fill each row between taps, one register and then a gap as wide
  set remaining $flops
  foreach row $rows {
    lassign $row distance y orient site origin
    set step [$site getWidth]
    set taken {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst isPlaced] && [$box yMin] == $y && [$box xMax] > $left && [$box xMin] < $right} {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
    set x [expr {$origin + (($left - $origin + $step - 1) / $step) * $step}]
    while {[llength $remaining] > 0} {
      set flop [lindex $remaining 0]
      set width [[$flop getMaster] getWidth]
      if {$x + $width > $right} {
        break
      }
      set clear 1
      foreach span $taken {
        if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} {
          set clear 0
          set x [expr {$origin + (([lindex $span 1] - $origin + $step - 1) / $step) * $step}]
          break
        }
      }
      if {!$clear} {
        continue
      }
      $flop setOrient $orient
      $flop setLocation $x $y
      $flop setPlacementStatus FIRM
      set remaining [lrange $remaining 1 end]
      set x [expr {$x + 2 * $width}]
    }
    if {[llength $remaining] == 0} {
      return
    }
  }
  error "groups: [llength $remaining] registers found no room beside their tiles"
}

# Place the copy registers of each broadcast group beside the tiles that they feed
set groups {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^u_broadcast\.g_group\\?\[(\d+)\\?\]\.copy_data} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
dict for {group flops} $groups {
  set tiles [reached_tiles [lindex $flops 0]]
  set names [lsort -dictionary [lmap flop $flops {$flop getName}]]
  place_group [lmap name $names {[ord::get_db_block] findInst $name}] $tiles
  puts "groups: group $group places [llength $flops] registers beside [llength $tiles] tiles"
}
