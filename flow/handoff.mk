# Hand-off to chip integration

HANDOFF_DIR ?= build/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_DESIGNS := topo_tile topo_top

lowercase = $(shell echo $(1) | tr A-Z a-z)

# Run a command into its log, and show the end of the log when it fails
logged = $(2) > $(1) 2>&1 || { tail -n 30 $(1); echo "hand-off: failed, see $(1)"; exit 1; }

ifdef LEVEL

# Steps of one level, run from flow/level.mk, which gives the level's settings
HANDOFF_BASE = $(HANDOFF_DIR)/$(DESIGN_NAME)
export HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_SDC_func = $(FUNC_SDC)
HANDOFF_SDC_shift = $(SHIFT_SDC)
export HANDOFF_SPEF = $(HANDOFF_BASE).spef

.PHONY: handoff-level handoff-copy handoff-abstract handoff-spef handoff-netlist handoff-sdc handoff-spares handoff-readback handoff-level-check

handoff-level: handoff-readback handoff-spares
	@echo "hand-off of $(DESIGN_NAME): done"

# Copy the layout, abstract, timing views and final netlist as the flow wrote them
handoff-copy:
	@echo "hand-off of $(DESIGN_NAME): copying layout, abstract, timing views and netlist"
	mkdir -p $(HANDOFF_DIR)/reports $(HANDOFF_WORK)
	cp $(BUILD_DIR)/final.gds $(HANDOFF_BASE).gds
	cp $(BUILD_DIR)/$(DESIGN_NAME).lef $(HANDOFF_BASE).lef
	cp $(foreach corner,$(HANDOFF_CORNERS),$(BUILD_DIR)/$(DESIGN_NAME)_$(call lowercase,$(corner)).lib) $(HANDOFF_DIR)/
	cp $(BUILD_DIR)/final.v $(HANDOFF_BASE).v

# Check that the abstract has supply pins and obstructions
handoff-abstract: handoff-copy
	awk '/^ *PIN /{pin = $$2} /USE POWER/{power = power " " pin} /USE GROUND/{ground = ground " " pin} \
	  /^ *OBS/{obstruction = 1} obstruction && /LAYER/{layers++} /^ *END *$$/{obstruction = 0} \
	  END {printf "hand-off of $(DESIGN_NAME): abstract with power pins%s, ground pins%s, obstructions on %d layers\n", power, ground, layers; \
	  exit !(power && ground && layers)}' $(HANDOFF_BASE).lef

# Extract the parasitics as sign-off does, in OpenROAD from the final DEF
handoff-spef: handoff-copy
	@echo "hand-off of $(DESIGN_NAME): extracting $(HANDOFF_SPEF)"
	$(call logged,$(HANDOFF_WORK)/$(DESIGN_NAME)_spef.log,env EXTRACT_LEFS='$(GDS_LEFS)' EXTRACT_DEF=$(BUILD_DIR)/final.def EXTRACT_SPEF=$(HANDOFF_SPEF) $(EXTRACT_RUN) flow/common/extract.tcl)

# Write the netlist with taps, fillers, decaps and supplies
handoff-netlist: handoff-copy
	@echo "hand-off of $(DESIGN_NAME): writing the netlist with physical cells"
	$(call logged,$(HANDOFF_WORK)/$(DESIGN_NAME)_netlist.log,env HANDOFF_NETLIST=$(HANDOFF_BASE)_physical.v $(PNR_RUN) flow/common/handoff/netlist.tcl)
	grep "^saved" $(HANDOFF_WORK)/$(DESIGN_NAME)_netlist.log

# List the spare cells of the ECO reserve with their islands, places and clocks, from the final layout
handoff-spares:
	@echo "hand-off of $(DESIGN_NAME): listing the spare cells"
	mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/spare_list.py --def $(BUILD_DIR)/final.def --out $(HANDOFF_BASE)_spares.csv

# Write each mode's constraints from the final database after the tree
handoff-sdc: handoff-spef
	@$(foreach mode,$(HANDOFF_MODES),echo "hand-off of $(DESIGN_NAME): writing the $(mode) constraints" && \
	  $(call logged,$(HANDOFF_WORK)/$(DESIGN_NAME)_$(mode)_sdc.log,env HANDOFF_MODE=$(mode) HANDOFF_MODE_SDC=$(HANDOFF_SDC_$(mode)) \
	    HANDOFF_SDC=$(HANDOFF_BASE)_$(mode).sdc $(PNR_RUN) flow/common/handoff/sdc.tcl) && \
	  grep "^saved\|^reference" $(HANDOFF_WORK)/$(DESIGN_NAME)_$(mode)_sdc.log &&) true

# Read each mode back at each corner in a fresh timer, with the hand-off netlist, parasitics and views
define handoff_readback
mkdir -p $(HANDOFF_DIR)/reports $(HANDOFF_WORK)
@$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  echo "hand-off of $(DESIGN_NAME): reading back $(mode) at $(corner)" && \
  $(call logged,$(HANDOFF_WORK)/$(DESIGN_NAME)_$(mode)_$(corner)_check.log,env HANDOFF_MODE=$(mode) HANDOFF_CORNER=$(corner) \
    HANDOFF_NETLIST=$(HANDOFF_BASE).v HANDOFF_SDC=$(HANDOFF_BASE)_$(mode).sdc \
    HANDOFF_MACRO_LIBS="$(foreach lib,$(MACRO_LIBS),$(HANDOFF_DIR)/$(notdir $(lib)))" \
    HANDOFF_REPORT=$(HANDOFF_DIR)/reports/$(DESIGN_NAME)_$(mode)_$(call lowercase,$(corner)).rpt \
    sta -no_splash -exit flow/common/handoff/check.tcl) && \
  sed -n '/ wns /p; /^read-back of/p' $(HANDOFF_WORK)/$(DESIGN_NAME)_$(mode)_$(corner)_check.log &&)) true
endef

handoff-readback: handoff-abstract handoff-netlist handoff-sdc
	$(handoff_readback)

# Read back the files already in the hand-off folder
handoff-level-check:
	$(handoff_readback)

else

HANDOFF_TARGET ?= handoff-files
HANDOFF_FILES = $(foreach design,$(HANDOFF_DESIGNS),$(design).gds $(design).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(design)_$(call lowercase,$(corner)).lib) \
  $(design).v $(design)_physical.v $(design).spef $(foreach mode,$(HANDOFF_MODES),$(design)_$(mode).sdc) $(design)_spares.csv \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),reports/$(design)_$(mode)_$(call lowercase,$(corner)).rpt)))

.PHONY: handoff handoff-files handoff-check

# Bring both levels' layouts and views up to date, then write the hand-off
handoff: gds-tile views-tile gds-top views-top
	$(MAKE) --no-print-directory handoff-files HANDOFF_TARGET=handoff

# Write the hand-off from the layouts and views as they stand
handoff-files:
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/MANIFEST
	$(TILE) -f flow/handoff.mk handoff-level HANDOFF_DIR=$(HANDOFF_DIR)
	$(TOP) -f flow/handoff.mk handoff-level HANDOFF_DIR=$(HANDOFF_DIR)
	cd $(HANDOFF_DIR) && { echo "# Photinia-TOPO hand-off, written by make $(HANDOFF_TARGET)"; \
	  echo "# commit $$(git -C $(CURDIR) describe --always --dirty)"; sha256sum $(HANDOFF_FILES); } > MANIFEST.new && mv MANIFEST.new MANIFEST
	@echo "hand-off: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR), listed in $(HANDOFF_DIR)/MANIFEST"

# Read a written hand-off back again, without writing it
handoff-check:
	$(TILE) -f flow/handoff.mk handoff-level-check HANDOFF_DIR=$(HANDOFF_DIR)
	$(TOP) -f flow/handoff.mk handoff-level-check HANDOFF_DIR=$(HANDOFF_DIR)

endif
