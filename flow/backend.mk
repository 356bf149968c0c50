# Back-end stages of one level

include tools/backend.mk

# Ports
export PORT_BUFFER ?= BUFx2_ASAP7_75t_R

# Clock tree
export CTS_BUFFERS ?= BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export CTS_ROOT_BUFFER ?= BUFx16f_ASAP7_75t_L
export CTS_MAX_SKEW ?= 25
export CTS_MAX_SINK_SLEW ?= 60

# Repair after the tree and at global route, margins in ps and in percent of the limits
export SETUP_MARGIN ?= 10
export HOLD_MARGIN ?= 10
export ROUTED_SETUP_MARGIN ?= 10
export ROUTED_HOLD_MARGIN ?= 5
export SLEW_MARGIN ?= 10
export CAP_MARGIN ?= 10

# Clock nets, each with a rule of double spacing
export CLOCK_RULE ?= clock_double_spacing

# Extraction as sign-off extracts, in OpenROAD
EXTRACT_RUN = openroad -no_splash -no_init -threads $(FLOW_THREADS) -exit

# Crosstalk bound: coupling capacitance on early and late arrivals
export COUPLING_EARLY ?= 0
export COUPLING_LATE ?= 2

# Routing
export CLOCK_ROUTING_LAYERS ?= M4-M6
export ROUTING_ADJUSTMENT ?= 0.25
export FILL_CELLS ?= DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*
export PHYSICAL_CELLS ?= DECAP* FILLER* TAPCELL*

# The blocks' fast timing views, which every stage from the tree on times against beside the slow ones in COMMON
MACRO_VIEWS := $(subst _ss.lib,_ff.lib,$(MACRO_LIBS))
BACKEND_INPUTS := $(COMMON) $(CONSTRAINTS) $(MACRO_VIEWS) flow/common/corners.tcl flow/common/clock_rule.tcl flow/$(LEVEL)/corners.tcl flow/backend.mk tools/backend.mk
CTS_VARIABLES := PORT_BUFFER CLOCK_RULE CTS_TREE_ARGS CTS_BUFFERS CTS_ROOT_BUFFER CTS_MAX_SKEW CTS_MAX_SINK_SLEW SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN CAP_MARGIN \
  $(CLOCK_TRUNK_VARIABLES)

.PHONY: cts groute route eco final gds views final-picture crosstalk

# Clock trees, repair at both corners
cts: repair
	$(STAGE) $(BUILD_DIR)/stamps/cts --log $(BUILD_DIR)/logs/6_cts.log \
	  --inputs $(BUILD_DIR)/5_placed.def $(BACKEND_INPUTS) flow/$(LEVEL)/cts.tcl $(CLOCK_TRUNK_SCRIPTS) \
	  --variables $(CTS_VARIABLES) HOLD_CELLS HOLD_MISSED_ONLY \
	  --outputs $(BUILD_DIR)/6_cts.def -- \
	  $(PNR_RUN) flow/$(LEVEL)/cts.tcl

# Global route, repair on routed estimates
groute: cts
	$(STAGE) $(BUILD_DIR)/stamps/groute --log $(BUILD_DIR)/logs/7_groute.log \
	  --inputs $(BUILD_DIR)/6_cts.def $(BACKEND_INPUTS) flow/common/groute.tcl \
	  --variables CLOCK_ROUTING_LAYERS ROUTING_ADJUSTMENT SETUP_MARGIN HOLD_MARGIN SLEW_MARGIN CAP_MARGIN HOLD_CELLS HOLD_MISSED_ONLY CLOCK_REPAIR_SKEW \
	  --outputs $(BUILD_DIR)/7_groute.def -- \
	  $(PNR_RUN) flow/common/groute.tcl

# Fill and detailed route
route: groute
	$(STAGE) $(BUILD_DIR)/stamps/route --log $(BUILD_DIR)/logs/8_route.log \
	  --inputs $(BUILD_DIR)/7_groute.def $(BACKEND_INPUTS) flow/$(LEVEL)/route.tcl \
	  --variables FILL_CELLS \
	  --outputs $(BUILD_DIR)/8_route.def $(BUILD_DIR)/8_route.spef -- \
	  $(PNR_RUN) flow/$(LEVEL)/route.tcl

# Repair on the routed database in rounds, each extracted as sign-off extracts it and timed on the crosstalk bound,
# with the blocks inside timed by their views on the bound
ECO_ROUNDS ?= 2
# Rounds until one finds setup met and hold over its margin, with ECO_ROUNDS as the most
ECO_UNTIL_CLEAN ?= 0
ECO_MACRO_LIBS = $(subst _ss.lib,_bound_ss.lib,$(MACRO_LIBS))

eco: route
	$(STAGE) $(BUILD_DIR)/stamps/eco --log $(BUILD_DIR)/logs/9_eco.log \
	  --inputs $(BUILD_DIR)/8_route.def $(BACKEND_INPUTS) $(ECO_MACRO_LIBS) $(subst _ss.lib,_ff.lib,$(ECO_MACRO_LIBS)) \
	    flow/common/extract.tcl scripts/coupling_spef.py scripts/eco_rounds.py flow/common/eco.tcl flow/$(LEVEL)/eco.tcl \
	  --variables ECO_ROUNDS ECO_UNTIL_CLEAN ECO_PROTECT_SETUP ECO_PROTECT_HOLD ROUTED_SETUP_MARGIN \
	    ROUTED_HOLD_MARGIN ROUTED_HOLD_BEYOND HOLD_MISSED_ONLY ECO_INPUT_HOLD_MARGIN \
	    FILL_CELLS HOLD_CELLS COUPLING_EARLY COUPLING_LATE \
	  --outputs $(BUILD_DIR)/9_eco.def -- \
	  env MACRO_LIBS="$(ECO_MACRO_LIBS)" $(PYTHON) scripts/eco_rounds.py --build $(BUILD_DIR) --rounds $(ECO_ROUNDS) \
	    $(if $(filter 1,$(ECO_UNTIL_CLEAN)),--until-clean) \
	    --early $(COUPLING_EARLY) --late $(COUPLING_LATE) --lefs "$(GDS_LEFS)" \
	    --extract "$(EXTRACT_RUN) flow/common/extract.tcl" --repair "$(PNR_RUN) flow/$(LEVEL)/eco.tcl"

# Final database, netlist, parasitics and reports
final: eco
	$(STAGE) $(BUILD_DIR)/stamps/final --log $(BUILD_DIR)/logs/10_final.log \
	  --inputs $(BUILD_DIR)/9_eco.def $(BACKEND_INPUTS) flow/$(LEVEL)/final.tcl \
	  --variables PHYSICAL_CELLS \
	  --outputs $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.spef -- \
	  $(PNR_RUN) flow/$(LEVEL)/final.tcl

# Layout from the cells' own layouts
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(MACRO_LEFS)
GDS_CELLS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(MACRO_GDS)
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)

gds: final
	$(STAGE) $(BUILD_DIR)/stamps/gds --log $(BUILD_DIR)/logs/11_gds.log \
	  --inputs $(BUILD_DIR)/final.def scripts/gds_merge.py \
	  --outputs $(BUILD_DIR)/final.gds -- \
	  $(GDS_PYTHON) scripts/gds_merge.py --def $(BUILD_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --top $(DESIGN_NAME) --out $(BUILD_DIR)/final.gds

# Abstract and one timing view a corner, each corner in a session of its own, on the nominal wires and on the
# crosstalk bound of sign-off's extraction; the level above times its routed repair on the second
VIEW_CORNERS ?= SS TT FF
VIEW_FILES = $(foreach corner,$(VIEW_CORNERS),$(BUILD_DIR)/$(DESIGN_NAME)_$(1)$(shell echo $(corner) | tr A-Z a-z).lib)

views: final
	$(STAGE) $(BUILD_DIR)/stamps/views --log $(BUILD_DIR)/logs/11_views.log \
	  --inputs $(BUILD_DIR)/final.def $(BUILD_DIR)/final.spef $(COMMON) $(CONSTRAINTS) flow/$(LEVEL)/views.tcl \
	    flow/common/extract.tcl scripts/coupling_spef.py \
	  --variables VIEW_CORNERS COUPLING_EARLY COUPLING_LATE \
	  --outputs $(BUILD_DIR)/$(DESIGN_NAME).lef $(call VIEW_FILES,) $(call VIEW_FILES,bound_) -- \
	  sh -c "env EXTRACT_LEFS='$(GDS_LEFS)' EXTRACT_DEF=$(BUILD_DIR)/final.def EXTRACT_SPEF=$(BUILD_DIR)/final.signoff.spef \
	    $(EXTRACT_RUN) flow/common/extract.tcl && \
	    $(PYTHON) scripts/coupling_spef.py $(BUILD_DIR)/final.signoff.spef \
	    --factor $(COUPLING_EARLY) --out $(BUILD_DIR)/final.early.spef --factor $(COUPLING_LATE) --out $(BUILD_DIR)/final.late.spef && \
	    $(foreach corner,$(VIEW_CORNERS),FLOW_CORNER=$(corner) $(PNR_RUN) flow/$(LEVEL)/views.tcl && \
	    FLOW_CORNER=$(corner) VIEW_READING=bound $(PNR_RUN) flow/$(LEVEL)/views.tcl &&) true"

# Timing on the crosstalk bound of sign-off's extraction of the final layout, each mode and corner
XTALK_RUN = sta -no_splash -exit
SIGNOFF_DIR ?= build/signoff/$(BUILD_NAME)_full
TILE_SIGNOFF_DIR ?= build/signoff/tile_full
XTALK_JOBS ?= 6
XTALK_ARGS = --design $(DESIGN_NAME) --netlist $(BUILD_DIR)/final.v --spef $(SIGNOFF_DIR)/parasitics/SS.spef \
  --sdc func=$(FUNC_SDC) --sdc shift=$(SHIFT_SDC) --early $(COUPLING_EARLY) --late $(COUPLING_LATE) \
  --timer "$(XTALK_RUN)" --jobs $(XTALK_JOBS)

crosstalk:
	$(PYTHON) scripts/crosstalk.py --name $(BUILD_NAME) $(XTALK_ARGS) --def $(BUILD_DIR)/final.def \
	  --macro-libs $(MACRO_LIBS) --nominal func:SS func:FF --out $(BUILD_DIR)/crosstalk

# Picture of the routed level
final-picture:
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/final.def PICTURE_PNG=$(BUILD_DIR)/final.png \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) openroad -no_splash -exit flow/common/picture.tcl

# Metal-only ECO: a patch of connections to spare cells (eco/NAME.patch) applied to the final layout, written with
# its GDS and netlist as a variant beside the release build, in build/BUILD_NAME_NAME
ECO_PATCH ?=
PATCH_DIR = build/$(BUILD_NAME)_$(basename $(notdir $(ECO_PATCH)))

.PHONY: patch

patch: final
	@test -n "$(ECO_PATCH)" || { echo "patch: give ECO_PATCH=eco/NAME.patch"; exit 1; }
	$(STAGE) $(PATCH_DIR)/stamps/patch --log $(PATCH_DIR)/logs/patch.log \
	  --inputs $(BUILD_DIR)/final.def $(ECO_PATCH) $(BACKEND_INPUTS) flow/common/patch.tcl \
	  --variables PHYSICAL_CELLS \
	  --outputs $(PATCH_DIR)/final.def $(PATCH_DIR)/final.v $(PATCH_DIR)/final.spef -- \
	  env LEVEL=$(LEVEL) BUILD_DIR=$(PATCH_DIR) PATCH_BASE=$(BUILD_DIR) PATCH_FILE=$(ECO_PATCH) $(PNR_RUN) flow/common/patch.tcl
	$(STAGE) $(PATCH_DIR)/stamps/gds --log $(PATCH_DIR)/logs/gds.log \
	  --inputs $(PATCH_DIR)/final.def scripts/gds_merge.py \
	  --outputs $(PATCH_DIR)/final.gds -- \
	  $(GDS_PYTHON) scripts/gds_merge.py --def $(PATCH_DIR)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(GDS_LEFS) --gds $(GDS_CELLS) --top $(DESIGN_NAME) --out $(PATCH_DIR)/final.gds
