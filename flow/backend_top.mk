# Top back-end stages

ifeq ($(LEVEL),topo_top)

.PHONY: bumps flat port-budgets crosstalk-flat

# Feed points of the grid, held against the sign-off configuration
bumps: floorplan
	$(PYTHON) scripts/top_bumps.py --def $(BUILD_DIR)/1_floorplan.def --check signoff/$(DESIGN_NAME).toml > $(BUILD_DIR)/reports/bumps.toml

# Flat timing through the routed tiles
flat: final
	$(STAGE) $(BUILD_DIR)/stamps/flat --log $(BUILD_DIR)/logs/12_flat.log \
	  --inputs $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef $(TILE_NETLIST) $(TILE_SPEF) $(CONSTRAINTS) flow/$(LEVEL)/flat.tcl \
	  --outputs $(BUILD_DIR)/reports/flat.summary.rpt -- \
	  $(PNR_RUN) flow/$(LEVEL)/flat.tcl

# Flat timing on the crosstalk bound, the tiles' own wires read into each copy, and hold through each tile input.
# It runs in the router's timer, because OpenSTA keeps one parasitics file a side and drops the top's wires when
# it reads a tile's into a copy
XTALK_FLAT_RUN = $(PNR_RUN)
TILE_INPUTS := rst_n obj_valid obj_data ring_rst_n ring_in_valid ring_in_data cfg_apply scan_in

crosstalk-flat:
	$(PYTHON) scripts/crosstalk.py --name flat $(XTALK_ARGS) --timer "$(XTALK_FLAT_RUN)" --jobs 2 --block-master $(TILE_MASTER) \
	  --block-netlist $(TILE_NETLIST) --block-spef $(TILE_SIGNOFF_DIR)/parasitics/SS.spef --block-inputs $(TILE_INPUTS) \
	  --out $(BUILD_DIR)/crosstalk_flat

# Earliest arrival at the tiles' inputs in the routed top, in each mode, for the tile's minimum input delays
port-budgets: final
	$(STAGE) $(BUILD_DIR)/stamps/port_budgets --log $(BUILD_DIR)/logs/12_port_budgets.log \
	  --inputs $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef $(MACRO_LIBS) $(CONSTRAINTS) flow/$(LEVEL)/port_budgets.tcl \
	  --outputs $(BUILD_DIR)/reports/port_budgets.func.rpt $(BUILD_DIR)/reports/port_budgets.shift.rpt -- \
	  sh -c "$(foreach mode,func shift,BUDGET_MODE=$(mode) $(PNR_RUN) flow/$(LEVEL)/port_budgets.tcl &&) true"

endif
