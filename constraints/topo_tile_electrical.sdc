# Tile port drivers and loads

# Leave the drivers out of the timing views, which would count them into every arc
if {![info exists views_without_drivers] || !$views_without_drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]
