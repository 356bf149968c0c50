# Top repair on the routed database

source $::env(FLOW_DIR)/topo_top/corners.tcl
source $::env(FLOW_DIR)/common/eco.tcl
load_stage $::env(ECO_FROM)
set ::clock_tree_built 1
load_constraints

# Pad the functional inputs against an earlier reference than this timer picks, as sign-off picks it at each corner
set margin [expr {-$::env(ECO_INPUT_HOLD_MARGIN)}]
set_input_delay {*}[at_mean_arrival clk] -min $margin [get_ports {obj_valid obj_data[*]}]
set_input_delay {*}[at_mean_arrival ring_clk] -min $margin [get_ports {ring_cmd_valid ring_cmd_data[*]}]

# Free the port buffers that the tree stage kept, so that hold repair can pad the nets that they drive; setup
# repair here removes no buffers
set kept {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [lsearch -exact $::env(CLOCK_PORTS) [$bterm getName]] >= 0} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    lappend kept [[$iterm getInst] getName]
  }
}
unset_dont_touch [get_cells [lsort -unique $kept]]

# Repair setup and hold on the crosstalk bound of the routed wires, since sign-off times every wire with its
# neighbours held still, then slew and load, since hold cells can leave a long net behind a small driver
routed_repair $::env(ECO_FROM) $::env(ECO_TO) $::env(ROUTED_SETUP_MARGIN) $::env(ROUTED_HOLD_MARGIN) 1
