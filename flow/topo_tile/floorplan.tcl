# Tile floorplan

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
load_netlist

# Swap to scan flops before sizing, since they are larger
swap_scan_flops

# Size the core for the target utilization at twice the width of the die height, unless the outline is frozen
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(DIE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
set row_height 0.27
set site_width 0.054

if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
  # Keep the outline frozen at RTL freeze
  set die_width $::env(DIE_WIDTH)
  set die_height $::env(DIE_HEIGHT)
  set core_height [expr {$die_height - 2.0 * $margin}]
} else {
  # Solve (aspect * (h + 2 m) - 2 m) * h = area / utilization for the core height h
  set quadratic_b [expr {2.0 * $margin * ($aspect - 1.0)}]
  set target_area [expr {$cell_area / $utilization}]
  set core_height [expr {(-$quadratic_b + sqrt($quadratic_b * $quadratic_b + 4.0 * $aspect * $target_area)) / (2.0 * $aspect)}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2.0 * $margin}]
  set die_width [expr {round($aspect * $die_height / $site_width) * $site_width}]
}
set core_width [expr {$die_width - 2.0 * $margin}]
puts [format "floorplan: cell area %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $die_width $die_height $core_width $core_height [expr {100.0 * $cell_area / $core_width / $core_height}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Set routing layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Insert taps
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL)

source $::env(FLOW_DIR)/topo_tile/pdn.tcl
source $::env(FLOW_DIR)/topo_tile/pins.tcl

# Record the sizing for the checks
set settings [open $build_dir/reports/floorplan.json w]
puts $settings [format {{"cell_area_um2": %.3f, "die_width_um": %.3f, "die_height_um": %.3f, "core_width_um": %.3f, "core_height_um": %.3f}} \
  $cell_area $die_width $die_height $core_width $core_height]
close $settings

save_stage 1_floorplan
