# Scan shift, reset and final layout checks

include tools/simulate.mk

PYTHON ?= python3
CHECKS_DIR := build/own_checks
TILE_DESIGN ?= designs/topo_tile.json
TOP_DESIGN ?= design.json

# Netlists under test; point SCAN_*_NETLIST at a later stage once the flow writes one
SCAN_TILE_NETLIST ?= build/tile/3_scan.v
SCAN_TILE_REPORT ?= build/tile/logs/3_scan.log
SYNTH_TILE_NETLIST ?= build/tile/synth/topo_tile.v
SCAN_TOP_NETLIST ?= build/top/3_scan.v
SYNTH_TOP_NETLIST ?= build/top/synth/topo_top.v

TILE_CONTROLS := res_valid@clk ring_out_valid@ring_clk
TOP_CONTROLS := decision_valid@clk readout_valid@clk ring_rsp_valid@ring_clk

# The top's resets pass a synchronizer and a registered tree, so after a reset of minimum length
# its outputs clear one cycle late, in the first cycle that samples the reset released
TOP_IDLE := --idle-cycles 1

SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py --simulator "$(SIMULATE)"
RESET_X = $(PYTHON) scripts/reset_x.py --simulator "$(SIMULATE)"

.PHONY: own-checks own-checks-tile own-checks-top test-own-checks
.PHONY: scan-shift-tile reset-x-tile-rtl reset-x-tile-netlist
.PHONY: scan-shift-top reset-x-top-rtl reset-x-top-netlist

own-checks: own-checks-tile own-checks-top

# Tile
own-checks-tile: scan-shift-tile reset-x-tile-rtl reset-x-tile-netlist

scan-shift-tile:
	$(SCAN_SHIFT) --top topo_tile --netlist $(SCAN_TILE_NETLIST) --settings flow/topo_tile/config.mk \
	  --chain-report $(SCAN_TILE_REPORT) --work $(CHECKS_DIR)/scan_shift_tile

reset-x-tile-rtl:
	$(RESET_X) --design $(TILE_DESIGN) --control $(TILE_CONTROLS) --work $(CHECKS_DIR)/reset_x_tile_rtl

reset-x-tile-netlist:
	$(RESET_X) --design $(TILE_DESIGN) --netlist $(SYNTH_TILE_NETLIST) --control $(TILE_CONTROLS) \
	  --work $(CHECKS_DIR)/reset_x_tile_netlist

# Top, with the tiles from their own netlists
own-checks-top: scan-shift-top reset-x-top-rtl reset-x-top-netlist

scan-shift-top:
	$(SCAN_SHIFT) --top topo_top --netlist $(SCAN_TOP_NETLIST) $(SCAN_TILE_NETLIST) --settings flow/topo_top/config.mk \
	  --work $(CHECKS_DIR)/scan_shift_top

reset-x-top-rtl:
	$(RESET_X) --design $(TOP_DESIGN) --control $(TOP_CONTROLS) $(TOP_IDLE) --work $(CHECKS_DIR)/reset_x_top_rtl

reset-x-top-netlist:
	$(RESET_X) --design $(TOP_DESIGN) --netlist $(SYNTH_TOP_NETLIST) --blocks $(SYNTH_TILE_NETLIST) \
	  --control $(TOP_CONTROLS) $(TOP_IDLE) --work $(CHECKS_DIR)/reset_x_top_netlist

# Known good and bad cases of both checks
test-own-checks:
	SIMULATE="$(SIMULATE)" $(PYTHON) scripts/scan_shift_cases.py
	SIMULATE="$(SIMULATE)" $(PYTHON) scripts/reset_x_cases.py

# Checks of the final layouts against the targets that sign-off does not judge
FINAL_TILE_DEF ?= build/tile/final.def
FINAL_TILE_NETLIST ?= build/tile/final.v
FINAL_TILE_SITES ?= build/tile/reports/slice_sites.csv
FINAL_TOP_DEF ?= build/top/final.def
FINAL_TOP_NETLIST ?= build/top/final.v
FINAL_TILE_REPORTS := build/tile/reports
FINAL_TOP_REPORTS := build/top/reports

# The channel width and the strap layers of the specification
TOP_CHANNEL := --max-channel 10
TOP_STRAPS := --supply-straps M8 M9

# The clock rules of each level, every one with double spacing on every routing layer; a top built with designed
# trunks (CLOCK_TREE = trunk) also has wide wires on them, and takes TOP_CLOCK_RULES="clock_double_spacing clock_trunk_wide"
CLOCK_RULE_CHECK = $(PYTHON) scripts/check_clock_rule.py --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
TOP_CLOCK_RULES ?= clock_double_spacing

# The ECO reserve: the kit's cells at every Vt, and at the top the tile's abstract, whose area stays out of the share
SPARE_CHECK = $(PYTHON) scripts/check_spares.py
SPARE_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
FINAL_TILE_LEF ?= build/tile/topo_tile.lef

.PHONY: final-checks final-checks-tile final-checks-top reset-x-tile-final reset-x-top-final
.PHONY: final-floorplan-tile final-slices-tile final-vt-share-tile final-floorplan-top final-vt-share-top
.PHONY: final-clock-rule-tile final-clock-rule-top final-spares-tile final-spares-top final-pins-top

final-checks: final-checks-tile final-checks-top

# Tile
final-checks-tile: reset-x-tile-final final-floorplan-tile final-slices-tile final-vt-share-tile final-clock-rule-tile \
  final-spares-tile

# The four-state reset check on the netlist that goes to GDS
reset-x-tile-final:
	$(RESET_X) --design $(TILE_DESIGN) --netlist $(FINAL_TILE_NETLIST) --control $(TILE_CONTROLS) \
	  --work $(CHECKS_DIR)/reset_x_tile_final

final-floorplan-tile:
	$(PYTHON) scripts/check_floorplan.py --level topo_tile --def $(FINAL_TILE_DEF) --final \
	  --report $(FINAL_TILE_REPORTS)/final_floorplan.rpt

final-slices-tile:
	$(PYTHON) scripts/check_slices.py --def $(FINAL_TILE_DEF) --sites $(FINAL_TILE_SITES) \
	  --report $(FINAL_TILE_REPORTS)/final_slices.rpt

final-vt-share-tile:
	$(PYTHON) scripts/check_vt_share.py $(FINAL_TILE_NETLIST) --settings flow/topo_tile/config.mk \
	  --report $(FINAL_TILE_REPORTS)/final_vt_share.rpt

final-clock-rule-tile:
	$(CLOCK_RULE_CHECK) --rule clock_double_spacing --def $(FINAL_TILE_DEF) --layers M1 M2 M3 M4 M5 M6 --report $(FINAL_TILE_REPORTS)/final_clock_rule.rpt

final-spares-tile:
	$(SPARE_CHECK) --def $(FINAL_TILE_DEF) --netlist $(FINAL_TILE_NETLIST) --settings flow/topo_tile/config.mk \
	  --lef $(SPARE_LEFS) --report $(FINAL_TILE_REPORTS)/final_spares.rpt

# Top
final-checks-top: reset-x-top-final final-floorplan-top final-vt-share-top final-clock-rule-top final-spares-top \
  final-pins-top

# The four-state reset check on the top's final netlist, with the tile's final netlist as its blocks
reset-x-top-final:
	$(RESET_X) --design $(TOP_DESIGN) --netlist $(FINAL_TOP_NETLIST) --blocks $(FINAL_TILE_NETLIST) \
	  --control $(TOP_CONTROLS) $(TOP_IDLE) --work $(CHECKS_DIR)/reset_x_top_final

final-floorplan-top:
	$(PYTHON) scripts/check_floorplan.py --level topo_top --def $(FINAL_TOP_DEF) --final \
	  $(TOP_CHANNEL) $(TOP_STRAPS) --report $(FINAL_TOP_REPORTS)/final_floorplan.rpt

final-vt-share-top:
	$(PYTHON) scripts/check_vt_share.py $(FINAL_TOP_NETLIST) --settings flow/topo_top/config.mk \
	  --report $(FINAL_TOP_REPORTS)/final_vt_share.rpt

final-clock-rule-top:
	$(CLOCK_RULE_CHECK) --rule $(TOP_CLOCK_RULES) --def $(FINAL_TOP_DEF) --layers M1 M2 M3 M4 M5 M6 M7 --report $(FINAL_TOP_REPORTS)/final_clock_rule.rpt

final-spares-top:
	$(SPARE_CHECK) --def $(FINAL_TOP_DEF) --netlist $(FINAL_TOP_NETLIST) --settings flow/topo_top/config.mk \
	  --lef $(SPARE_LEFS) $(FINAL_TILE_LEF) --report $(FINAL_TOP_REPORTS)/final_spares.rpt

final-pins-top:
	$(PYTHON) scripts/same_pins.py --base flow/topo_top/pin_placement.txt --signal-pins --layout $(FINAL_TOP_DEF) \
	  --report $(FINAL_TOP_REPORTS)/final_pins.rpt

# Reserve count of the counter clear on the top's final layout (plan, "ECO 1")
.PHONY: eco-count
eco-count:
	$(PYTHON) scripts/eco_count.py --def $(FINAL_TOP_DEF) --netlist $(FINAL_TOP_NETLIST) --spef build/top/final.signoff.spef \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SPARE_LEFS) $(FINAL_TILE_LEF) --liberty-dir $(PLATFORM_DIR)/lib/NLDM \
	  --settings flow/topo_top/config.mk --timing-script flow/topo_top/eco_count.tcl --tile-lib build/tile/topo_tile_ss.lib \
	  --sdc constraints/topo_top_func.sdc --report build/eco_count/top.rpt

# Clock tree, clock power and hold cells of each level's final layout, on sign-off's extraction
CLOCK_REPORT = $(PYTHON) scripts/clock_report.py --jobs 3

.PHONY: clock-report
clock-report:
	$(CLOCK_REPORT) --name tile --design topo_tile --def $(FINAL_TILE_DEF) --netlist $(FINAL_TILE_NETLIST) \
	  --spef build/signoff/tile_full/parasitics/SS.spef --sdc constraints/topo_tile_func.sdc --out build/clock_measure/tile
	$(CLOCK_REPORT) --name top --design topo_top --def $(FINAL_TOP_DEF) --netlist $(FINAL_TOP_NETLIST) \
	  --spef build/signoff/top_full/parasitics/SS.spef --sdc constraints/topo_top_func.sdc \
	  --macro-libs build/tile/topo_tile_ss.lib --block-master topo_tile --out build/clock_measure/top
