# Top power grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and M5 straps for the strips, M8 and M9 over the whole die, pins on M9
define_pdn_grid -name top_grid -voltage_domains CORE -pins M9
add_pdn_stripe -grid top_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid top_grid -layer M8 -width 1.6 -spacing 1.0 -pitch 12.5 -offset 2.0
add_pdn_stripe -grid top_grid -layer M9 -width 1.6 -spacing 1.0 -pitch 12.5 -offset 2.0
add_pdn_connect -grid top_grid -layers {M1 M2}
add_pdn_connect -grid top_grid -layers {M2 M5}
# Space the stacked cuts from M5 to M8 at 78 nm and stack at most six rows, since pdngen's default arrays break
# the V6 spacing rule and leave M6 pads taller than its 0.64 um width limit
add_pdn_connect -grid top_grid -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid top_grid -layers {M8 M9} -cut_pitch 0.114

# M7 straps over each tile join its M6 pins to the M8 straps
define_pdn_grid -name tile_grid -voltage_domains CORE -macro -cells $::env(TILE_MASTER) -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid tile_grid -layer M7 -width 0.544 -spacing 0.2 -pitch 5.4 -offset 2.0
add_pdn_connect -grid tile_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tile_grid -layers {M7 M8}

pdngen
