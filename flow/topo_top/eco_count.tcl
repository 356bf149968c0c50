# Paths of the counter clear at the slow corner

set platform_dir $::env(PLATFORM_DIR)
foreach name {ECO_NETLIST ECO_SPEF ECO_TILE_LIB ECO_SDC} {
  if {![file isfile $::env($name)]} {
    error "eco_count: missing $::env($name)"
  }
}

# Read the cells, the tile's view, the netlist and its wires
suppress_msg 1212 1010
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]] 0]
  }
}
read_liberty $::env(ECO_TILE_LIB)
read_verilog $::env(ECO_NETLIST)
link_design topo_top
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)

# Report the copy condition, the counters' inputs and the reset tree into them
set counters [get_pins -quiet {u_counters.rate_before[*]$_SDFF_PP0_/D u_counters.rate_after[*]$_SDFF_PP0_/D u_counters.dropped[*]$_SDFF_PP0_/D}]
if {[llength $counters] != 1056} {
  error "eco_count: [llength $counters] counter inputs found, 1056 expected"
}
puts "eco_count: copy condition into the handshake register"
report_checks -to [get_pins {u_counters.snapshot_done$_SDFFE_PP0P_/D}] -digits 1
puts "eco_count: copy condition into the counters' clock gate"
report_checks -to [get_pins u_counters.u_rate_gate.u_icg/ENA] -digits 1
puts "eco_count: latest data into a counter"
report_checks -to $counters -digits 1
puts "eco_count: reset copy into a counter"
report_checks -from [get_pins {u_main_reset.copy_rst_n[5]$_DFF_P_/CLK}] -to $counters -digits 1
