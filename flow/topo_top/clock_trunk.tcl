# Top clock trunks

# Centre of an instance pin's cell, in microns
proc sink_location {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc sink_pins {iterms} {
  lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
}

# Drive the given sinks from a new trunk buffer at a chosen site, and return its output net
proc trunk_node {name sinks x y cell} {
  set buffer [get_full_name [insert_buffer -load_pins [sink_pins $sinks] -buffer_cell $cell -location [list $x $y] -buffer_name $name -net_name $name]]
  set net [output_net $buffer]
  $net setSigType CLOCK
  lappend ::trunk_nets [$net getName]
  return $buffer
}

proc output_net {inst} {
  [[[ord::get_db_block] findInst $inst] findITerm Y] getNet
}

# Split a clock's sinks into tile pins, clock gates and plain registers
proc clock_sinks {net_name} {
  set sinks {tiles {} gates {} registers {}}
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
      dict lappend sinks tiles $iterm
    } elseif {[string match ICG* [$master getName]]} {
      dict lappend sinks gates $iterm
    } else {
      dict lappend sinks registers $iterm
    }
  }
  return $sinks
}

# Sort sinks into the strip or channel that holds them
proc sink_region {iterm} {
  lassign [sink_location $iterm] x y
  if {$x < $::west_edge} {
    return west
  }
  if {$x < $::east_edge - 20 && $y < $::north_edge} {
    return column
  }
  return east
}

set block [ord::get_db_block]
set trunk_nets {}
set tap_nets {}


# Read the floorplan from the tiles: their columns, the clock pins on their west edges and the channels
set tile_x {}
set tile_top 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend tile_x [expr {[$box xMin] / 1000.0}]
    set tile_top [expr {max($tile_top, [$box yMax] / 1000.0)}]
    set tile_width [expr {[$box dx] / 1000.0}]
  }
}
set tile_x [lsort -unique -real $tile_x]
if {[llength $tile_x] != 2} {
  error "clock trunk: tiles stand in [llength $tile_x] columns, not 2"
}
set west_edge [lindex $tile_x 0]
set column_x [expr {([lindex $tile_x 0] + $tile_width + [lindex $tile_x 1]) / 2}]
set east_edge [expr {[lindex $tile_x 1] + $tile_width}]
set north_edge $tile_top
set die [$block getDieArea]
set die_height [expr {[$die dy] / 1000.0}]

# Find the clock port's pin
set clk_port [$block findBTerm clk]
set clk_box [$clk_port getBBox]
set clk_y [expr {([$clk_box yMin] + [$clk_box yMax]) / 2000.0}]

set sinks [clock_sinks clk]

# Give every clock gate the drive of a tree root, which the trees below them otherwise wait on
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
  }
}

# Centre the trunk on the tile clock pins, in the row channel nearest their middle
set pin_ys [lsort -real [lmap iterm [dict get $sinks tiles] {lindex [sink_location $iterm] 1}]]
set middle [expr {([lindex $pin_ys 0] + [lindex $pin_ys end]) / 2}]
set rows {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend rows [list [expr {[$box yMin] / 1000.0}] [expr {[$box yMax] / 1000.0}]]
  }
}
set rows [lsort -unique -real -index 0 $rows]
proc nearest_channel {rows y} {
  set found $y
  set nearest inf
  for {set row 1} {$row < [llength $rows]} {incr row} {
    set channel [expr {([lindex $rows [expr {$row - 1}] 1] + [lindex $rows $row 0]) / 2}]
    if {abs($channel - $y) < $nearest} {
      set nearest [expr {abs($channel - $y)}]
      set found $channel
    }
  }
  return $found
}
set trunk_y [nearest_channel $rows $middle]
set east_y [nearest_channel $rows $clk_y]

set regions {west {} column {} east {}}
foreach kind {gates registers} {
  foreach iterm [dict get $sinks $kind] {
    dict lappend regions [sink_region $iterm] [list $kind $iterm]
  }
}

set centre_x [expr {($west_edge + $column_x) / 2}]
set big $::env(TRUNK_BUFFER)
set node $::env(TRUNK_NODE_BUFFER)
set everything [concat {*}[dict values $sinks]]

# Root at the port, a run straight east along the row channel nearest the port for the east strip, and the
# centre between the two tile columns for the rest
set east_x [expr {$east_edge + 8}]
set east_sinks [lmap item [dict get $regions east] {lindex $item 1}]
trunk_node clk_trunk_root $everything 3 $clk_y $big
trunk_node clk_trunk_east_run $east_sinks [expr {($east_x + 3) / 2}] $east_y $big
trunk_node clk_trunk_east $east_sinks $east_x $east_y $big
set rest {}
foreach iterm $everything {
  if {[lsearch -exact $east_sinks $iterm] < 0} {
    lappend rest $iterm
  }
}
trunk_node clk_trunk_centre $rest $centre_x $trunk_y $big

# Reach the tile clock pins of each column at equal depth: a spine head, two quarter nodes, and the pins
proc column_spines {prefix pins} {
  foreach column {0 1} spine_x [list [expr {$::west_edge - 3}] $::column_x] {
    set chosen {}
    foreach iterm $pins {
      lassign [sink_location $iterm] x y
      if {($column == 0) == ($x < $::column_x)} {
        lappend chosen [list $y $iterm]
      }
    }
    set chosen [lsort -real -index 0 $chosen]
    set half [expr {[llength $chosen] / 2}]
    trunk_node ${prefix}_spine$column [lmap pin $chosen {lindex $pin 1}] $spine_x $::trunk_y $::node
    foreach part [list [lrange $chosen 0 [expr {$half - 1}]] [lrange $chosen $half end]] side {south north} {
      set y [expr {([lindex $part 0 0] + [lindex $part end 0]) / 2}]
      lappend ::balance_roots [trunk_node ${prefix}_${side}$column [lmap pin $part {lindex $pin 1}] $spine_x $y $::node]
    }
  }
}
set balance_roots {}
column_spines clk_trunk [dict get $sinks tiles]
set clk_roots $balance_roots

# Give each region a tap for its clock gates and one for its plain registers, so that each can be delayed alone,
# and run the east strip's taps from a spine of its own, since its sinks span the die
set quarters {}
foreach item [dict get $regions east] {
  lassign [sink_location [lindex $item 1]] x y
  dict lappend quarters [expr {min(3, int(4 * $y / $die_height))}] $item
}
foreach side {south north} range {{0 1} {2 3}} {
  set items [concat {*}[lmap quarter $range {expr {[dict exists $quarters $quarter] ? [dict get $quarters $quarter] : {}}}]]
  if {[llength $items]} {
    trunk_node clk_trunk_east_$side [lmap item $items {lindex $item 1}] $east_x [expr {([lindex $range 0] + 1) * $die_height / 4}] $node
  }
}
set parts [dict create west0 [dict get $regions west] column0 [dict get $regions column]]
dict for {quarter items} $quarters {
  dict set parts east$quarter $items
}
dict for {part items} $parts {
  if {[string match east* $part]} {
    set x $east_x
    set y [expr {([string index $part end] + 0.5) * $die_height / 4}]
  } elseif {$part eq "west0"} {
    set x [expr {$west_edge / 2}]
    set y $trunk_y
  } else {
    set x $column_x
    set y $trunk_y
  }
  foreach kind {gates registers} {
    set chosen {}
    foreach item $items {
      if {[lindex $item 0] eq $kind} {
        lappend chosen [lindex $item 1]
      }
    }
    if {[llength $chosen]} {
      set tap [trunk_node clk_tap_${part}_$kind $chosen $x $y $node]
      lappend tap_nets [[output_net $tap] getName]
    }
  }
}

puts "clock trunk: [llength [dict get $sinks tiles]] tile pins, [llength [dict get $sinks gates]] clock gates and [llength [dict get $sinks registers]] registers on clk, [llength $tap_nets] taps"

# Split ring_clk at its port into the tile pins, which take spines like those of clk, and taps for the clock
# gates and the plain registers
set ring_port [$block findBTerm ring_clk]
set ring_box [$ring_port getBBox]
set ring_x [expr {([$ring_box xMin] + [$ring_box xMax]) / 2000.0}]
set ring_y [expr {$die_height - 3}]
set ring [clock_sinks ring_clk]
set ring_pins [dict get $ring tiles]
trunk_node ring_trunk_root [concat {*}[dict values $ring]] $ring_x $ring_y $big
trunk_node ring_trunk_run $ring_pins $centre_x [nearest_channel $rows [expr {($ring_y + $trunk_y) / 2}]] $big
trunk_node ring_trunk_centre $ring_pins $centre_x $trunk_y $big
set balance_roots {}
column_spines ring_trunk $ring_pins
set ring_roots $balance_roots
foreach kind {gates registers} {
  if {[llength [dict get $ring $kind]]} {
    set tap [trunk_node ring_tap_$kind [dict get $ring $kind] $ring_x [expr {$ring_y - 2}] $node]
    lappend tap_nets [[output_net $tap] getName]
  }
}
puts "clock trunk: [llength $ring_pins] tile pins, [llength [dict get $ring gates]] clock gates and [llength [dict get $ring registers]] registers on ring_clk"
