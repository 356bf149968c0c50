# Top floorplan

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
load_netlist
swap_scan_flops

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.27
set site_width 0.054

# Round a length up to the site or row grid
proc on_grid {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

# Collect tiles and the top's own cell area by strip
set tile_master [$db findMaster $::env(TILE_MASTER)]
set tile_width [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]
set tiles {}
set strip_area {west 0.0 east 0.0 north 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {$master eq $tile_master} {
    regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index
    lappend tiles [list $index $inst]
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set unit [lindex [split [$inst getName] .] 0]
  set strip north
  if {$unit in $::env(WEST_UNITS)} {
    set strip west
  } elseif {$unit in $::env(EAST_UNITS)} {
    set strip east
  }
  dict set strip_area $strip [expr {[dict get $strip_area $strip] + $area}]
}
set tiles [lsort -integer -index 0 $tiles]
set tile_count [llength $tiles]
set tile_rows [expr {($tile_count + 1) / 2}]

# Size the tile array and the strips around it, with the tile pitch and the array's foot on the common grid of
# the M4 and M6 tracks, so that the tiles' pins stay on the top's tracks
set track_grid $::env(TILE_TRACK_GRID)
set channel [expr {floor(($tile_height + $::env(TILE_CHANNEL)) / $track_grid + 1e-6) * $track_grid - $tile_height}]
set column_channel $::env(COLUMN_CHANNEL)
set margin $::env(CORE_MARGIN)
set utilization [expr {$::env(STRIP_UTILIZATION) / 100.0}]
set array_width [expr {2 * $tile_width + $column_channel}]
set array_height [expr {$tile_rows * $tile_height + ($tile_rows - 1) * $channel}]
set west_width [on_grid [expr {max($::env(STRIP_MIN_WIDTH), [dict get $strip_area west] / $utilization / $array_height)}] $site_width]
set east_width [on_grid [expr {max($::env(STRIP_MIN_WIDTH), [dict get $strip_area east] / $utilization / $array_height)}] $site_width]
set core_width [expr {$west_width + $array_width + $east_width}]
set north_height [on_grid [expr {max($::env(STRIP_MIN_WIDTH), [dict get $strip_area north] / $utilization / $core_width)}] $row_height]
set die_width [on_grid [expr {$core_width + 2 * $margin}] $site_width]
set die_height [on_grid [expr {[on_grid $margin $track_grid] + $array_height + $north_height + $margin}] $row_height]
puts [format "floorplan: %d tiles of %.2f x %.2f um in %d rows, channels %.3f um, strips west %.2f east %.2f north %.2f um, die %.2f x %.2f um" \
  $tile_count $tile_width $tile_height $tile_rows $channel $west_width $east_width $north_height $die_width $die_height]
dict for {strip area} $strip_area {
  puts [format "floorplan: %s strip holds %.0f um2 of cells" $strip $area]
}

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Place the tiles in ring order, down column 0 and up column 1
set column_x [list [expr {$margin + $west_width}] [expr {$margin + $west_width + $tile_width + $column_channel}]]
set array_top [expr {[on_grid $margin $track_grid] + $array_height}]
foreach item $tiles {
  lassign $item index inst
  set column [expr {$index / $tile_rows}]
  set row [expr {$column == 0 ? $index : 2 * $tile_rows - 1 - $index}]
  set x [lindex $column_x $column]
  set y [expr {$array_top - ($row + 1) * $tile_height - $row * $channel}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# Keep the channels between tiles free of logic, buffers aside
for {set row 0} {$row < $tile_rows - 1} {incr row} {
  set y0 [expr {$array_top - ($row + 1) * ($tile_height + $channel)}]
  set blockage [odb::dbBlockage_create $block \
    [expr {int([lindex $column_x 0] * $dbu)}] [expr {int($y0 * $dbu)}] \
    [expr {int(([lindex $column_x 1] + $tile_width) * $dbu)}] [expr {int(($y0 + $channel) * $dbu)}]]
  $blockage setSoft
}
set column_gap_x [expr {[lindex $column_x 0] + $tile_width}]
set blockage [odb::dbBlockage_create $block \
  [expr {int($column_gap_x * $dbu)}] [expr {int($margin * $dbu)}] \
  [expr {int(($column_gap_x + $column_channel) * $dbu)}] [expr {int($array_top * $dbu)}]]
$blockage setSoft

# Cut rows at the tiles and insert taps, keeping the rows of the column channel for the bus repeaters of column 1
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO) -row_min_width $::env(ROW_MIN_WIDTH)

source $::env(FLOW_DIR)/topo_top/pdn.tcl
source $::env(FLOW_DIR)/topo_top/pins.tcl

set settings [open $build_dir/reports/floorplan.json w]
puts $settings [format {{"die_width_um": %.3f, "die_height_um": %.3f, "west_um": %.3f, "east_um": %.3f, "north_um": %.3f, "tiles": %d}} \
  $die_width $die_height $west_width $east_width $north_height $tile_count]
close $settings

save_stage 1_floorplan
