# Scan insertion by database edits

# Replace each plain flop by its scan twin under the same name, with SE on scan_en
proc swap_scan_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [$block findNet scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavour]} {
      continue
    }
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $enable
    incr swapped
  }
  puts "scan: swapped $swapped flops to scan flops"
  return $swapped
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set iterm ""
    foreach pin {CLK A} {
      set candidate [$cell findITerm $pin]
      if {$candidate ne "NULL"} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return ""
    }
  }
  return ""
}

# Stitch chains by location, each within one clock domain, taking the chains of each domain in the order given
proc stitch_scan_chains {shares {avoid_last "*first_stage*"}} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    if {![string match "SDFH*" [[$inst getMaster] getName]]} {
      continue
    }
    set source [clock_source [$inst findITerm CLK]]
    if {$source eq ""} {
      error "scan: no clock port found for [$inst getName]"
    }
    if {![dict exists $shares $source]} {
      error "scan: no chains are given to the domain of $source"
    }
    set location [$inst getLocation]
    dict lappend domains $source [list [lindex $location 0] [lindex $location 1] $inst]
  }

  # Cut each domain into bands of equal length, south to north
  set chains {}
  foreach {source share} $shares {
    set flops [lsort -integer -index 1 [dict get $domains $source]]
    set length [expr {int(ceil(double([llength $flops]) / $share))}]
    for {set index 0} {$index < $share} {incr index} {
      set band [lrange $flops [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
      lappend chains [list $source [order_chain $band $avoid_last]]
    }
  }

  # Connect scan_in, the flops and scan_out of each chain
  set index 0
  set report {}
  foreach chain $chains {
    lassign $chain source flops
    set previous [$block findNet "scan_in\[$index\]"]
    foreach flop $flops {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_[$flop getName]"]
        [$flop findITerm QN] connect $previous
      }
    }
    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    release_tie $old
    lappend report [list $index $source [llength $flops]]
    incr index
  }
  foreach line $report {
    puts "scan: chain [lindex $line 0] on [lindex $line 1] holds [lindex $line 2] flops"
  }
  return $report
}

# Order a band of flops west to east in a snake of 5 um columns, keeping a synchronizer's first stage off the end
proc order_chain {flops avoid_last} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set column [expr {$x / 5000}]
    set key [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $key $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
  set last [expr {[llength $ordered] - 1}]
  for {set index $last} {$index > 0} {incr index -1} {
    if {![string match $avoid_last [[lindex $ordered $index] getName]]} {
      break
    }
  }
  if {$index != $last} {
    set tail [lindex $ordered $index]
    set ordered [linsert [lreplace $ordered $index $index] end $tail]
  }
  return $ordered
}

# Remove a net that a port left, and the tie cell that drove only it
proc release_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[string match "TIE*" [[$cell getMaster] getName]]} {
      odb::dbInst_destroy $cell
    }
  }
  odb::dbNet_destroy $net
}

# Find the scan flop whose SI a net reaches, directly or through buffers, and whether buffers lie between
proc next_in_chain {net} {
  set nets [list $net 0]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net buffered]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [string match "SDFH*" $master]} {
        return [list $inst $buffered]
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet] 1
      }
    }
  }
  return {}
}

# Walk a chain from the net ahead of its first flop, and return its runs of flops joined net to net
proc chain_runs {net} {
  set runs {}
  set run {}
  while {1} {
    set found [next_in_chain $net]
    if {$found eq ""} {
      break
    }
    lassign $found flop buffered
    if {$buffered && [llength $run] > 0} {
      lappend runs $run
      set run {}
    }
    lappend run $flop
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {[llength $run] > 0} {
    lappend runs $run
  }
  return $runs
}

# Order the inner flops of each run of a chain by their leaf clock net, so that most links launch and capture
# on one leaf and the skew between leaves adds no hold repair; the ends of each run keep their neighbours
proc reorder_by_leaf {flops} {
  set moved 0
  if {[llength $flops] < 3} {
    return 0
  }
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set inner [lrange $flops 1 end-1]
  set groups {}
  foreach flop $inner {
    dict lappend groups [[$flop findITerm CLK] getNet] $flop
  }
  set ordered [concat {*}[dict values $groups]]
  set previous $first
  foreach flop [concat $ordered [list $last]] {
    set net [[$previous findITerm QN] getNet]
    set pin [$flop findITerm SI]
    if {[$pin getNet] ne $net} {
      $pin disconnect
      $pin connect $net
      incr moved
    }
    set previous $flop
  }
  return $moved
}
