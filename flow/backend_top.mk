# Top back-end stages

ifeq ($(LEVEL),topo_top)

.PHONY: bumps flat port-budgets

# Feed points of the grid, held against the sign-off configuration
bumps: floorplan
	$(PYTHON) scripts/top_bumps.py --def $(BUILD_DIR)/1_floorplan.def --check signoff/$(DESIGN_NAME).toml > $(BUILD_DIR)/reports/bumps.toml

# Flat timing through the routed tiles
flat: final
	$(STAGE) $(BUILD_DIR)/stamps/flat --log $(BUILD_DIR)/logs/12_flat.log \
	  --inputs $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef $(TILE_NETLIST) $(TILE_SPEF) $(CONSTRAINTS) flow/$(LEVEL)/flat.tcl \
	  --outputs $(BUILD_DIR)/reports/flat.summary.rpt -- \
	  $(PNR_RUN) flow/$(LEVEL)/flat.tcl

# Earliest arrival at the tiles' inputs in the routed top, in each mode, for the tile's minimum input delays
port-budgets: final
	$(STAGE) $(BUILD_DIR)/stamps/port_budgets --log $(BUILD_DIR)/logs/12_port_budgets.log \
	  --inputs $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef $(MACRO_LIBS) $(CONSTRAINTS) flow/$(LEVEL)/port_budgets.tcl \
	  --outputs $(BUILD_DIR)/reports/port_budgets.func.rpt $(BUILD_DIR)/reports/port_budgets.shift.rpt -- \
	  sh -c "$(foreach mode,func shift,BUDGET_MODE=$(mode) $(PNR_RUN) flow/$(LEVEL)/port_budgets.tcl &&) true"

endif
