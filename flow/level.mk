# Flow stages of one level

include tools/tools.mk
include flow/$(LEVEL)/config.mk

.DEFAULT_GOAL := repair

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := flow
export FLOW_THREADS ?= 6
export BUILD_DIR := build/$(BUILD_NAME)
export SYNTH_NETLIST := $(BUILD_DIR)/synth/$(DESIGN_NAME).v

PYTHON ?= python3
STAGE := $(PYTHON) scripts/stage.py
COMMON := $(addprefix flow/common/,setup.tcl database.tcl scan.tcl hold_classes.tcl check_case.tcl) flow/$(LEVEL)/config.mk $(ROUTER_SETTINGS) $(MACRO_LIBS)
CONSTRAINTS := constraints/topo_clocks.sdc constraints/topo_scan_ports.sdc $(wildcard constraints/$(DESIGN_NAME)_*.sdc)

.PHONY: synth synth-variant floorplan place spares scan slices repair abstract equivalence picture

# Synthesis
synth:
	$(STAGE) $(BUILD_DIR)/stamps/synth --log $(BUILD_DIR)/logs/synth.log \
	  --inputs $(RTL_FILES) $(CONSTRAINTS) $(SYNTH_SCRIPT) flow/$(LEVEL)/config.mk \
	  --variables SYNTH_VT SYNTH_BLACKBOXES DONT_USE_CELLS SYNTH_EFFORT SYNTH_GOAL \
	  --outputs $(SYNTH_NETLIST) -- \
	  env SYNTH_TOP=$(DESIGN_NAME) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	  SYNTH_OUT=$(BUILD_DIR)/synth SYNTH_THREADS=$(FLOW_THREADS) $(SYNTH_RUN)
	$(PYTHON) scripts/check_vt_share.py $(SYNTH_NETLIST) --max $(SLVT_MAX_SHARE)

# Synthesis with other settings into a folder of its own, for measuring what a setting costs
VARIANT ?= variant
synth-variant:
	mkdir -p build/synth_variants/$(VARIANT)
	env SYNTH_TOP=$(DESIGN_NAME) SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	  SYNTH_OUT=build/synth_variants/$(VARIANT) SYNTH_THREADS=$(FLOW_THREADS) $(SYNTH_RUN) \
	  > build/synth_variants/$(VARIANT)/log.txt 2>&1

# Floorplan, pins, taps, grid and scan flops
floorplan: synth
	$(STAGE) $(BUILD_DIR)/stamps/floorplan --log $(BUILD_DIR)/logs/1_floorplan.log \
	  --inputs $(SYNTH_NETLIST) $(COMMON) $(MACRO_LEFS) $(MACRO_LIBS) flow/$(LEVEL)/floorplan.tcl flow/$(LEVEL)/pins.tcl $(PIN_PLACEMENT) flow/$(LEVEL)/pdn.tcl \
	  --outputs $(BUILD_DIR)/1_floorplan.def -- \
	  $(PNR_RUN) flow/$(LEVEL)/floorplan.tcl

# Global placement
place: floorplan
	$(STAGE) $(BUILD_DIR)/stamps/place --log $(BUILD_DIR)/logs/2_place.log \
	  --inputs $(BUILD_DIR)/1_floorplan.def $(COMMON) $(CONSTRAINTS) flow/$(LEVEL)/place.tcl flow/$(LEVEL)/pins.tcl $(PIN_PLACEMENT) $(wildcard flow/$(LEVEL)/groups.tcl) \
	  --outputs $(BUILD_DIR)/2_place.def -- \
	  $(PNR_RUN) flow/$(LEVEL)/place.tcl

# ECO reserve: spare-cell islands within reach of every register
SPARE_VARIABLES := SPARE_ISLAND_GRID SPARE_COVER_REACH SPARE_GRID SPARE_FLOP SPARE_FLOPS SPARE_GATES SPARE_TIE_HI SPARE_TIE_LO

spares: place
	$(STAGE) $(BUILD_DIR)/stamps/spares --log $(BUILD_DIR)/logs/2_spares.log \
	  --inputs $(BUILD_DIR)/2_place.def $(COMMON) flow/common/spares.tcl flow/common/spares_stage.tcl scripts/spare_islands.py \
	  --variables $(SPARE_VARIABLES) \
	  --outputs $(BUILD_DIR)/2_spares.def -- \
	  $(PNR_RUN) flow/common/spares_stage.tcl

# Scan chains by location
scan: spares
	$(STAGE) $(BUILD_DIR)/stamps/scan --log $(BUILD_DIR)/logs/3_scan.log \
	  --inputs $(BUILD_DIR)/2_spares.def $(COMMON) flow/$(LEVEL)/scan.tcl \
	  --outputs $(BUILD_DIR)/3_scan.def $(BUILD_DIR)/3_scan.v -- \
	  $(PNR_RUN) flow/$(LEVEL)/scan.tcl

# Slices and the rest of the placement
slices: scan
	$(STAGE) $(BUILD_DIR)/stamps/slices --log $(BUILD_DIR)/logs/4_slices.log \
	  --inputs $(BUILD_DIR)/3_scan.def $(COMMON) $(CONSTRAINTS) flow/$(LEVEL)/slices.tcl \
	  --outputs $(BUILD_DIR)/4_slices.def $(BUILD_DIR)/reports/slice_sites.csv -- \
	  $(PNR_RUN) flow/$(LEVEL)/slices.tcl

# Repair, detailed placement and timing at SS
repair: $(REPAIR_AFTER)
	$(STAGE) $(BUILD_DIR)/stamps/repair --log $(BUILD_DIR)/logs/5_repair.log \
	  --inputs $(BUILD_DIR)/$(REPAIR_FROM).def $(COMMON) $(CONSTRAINTS) flow/$(LEVEL)/repair.tcl \
	  --outputs $(BUILD_DIR)/5_placed.def $(BUILD_DIR)/5_placed.v -- \
	  $(PNR_RUN) flow/$(LEVEL)/repair.tcl

# Equivalence of the stitched netlist with the RTL, scan held off
EQUIV_DIR := $(BUILD_DIR)/equivalence
LIBERTY := $(foreach flavour,$(SYNTH_VT),$(foreach group,AO INVBUF OA SEQ SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
EQUIV_BUDGET ?= 900

equivalence: scan
	$(STAGE) $(BUILD_DIR)/stamps/equivalence --log $(BUILD_DIR)/logs/equivalence.log \
	  --inputs $(BUILD_DIR)/3_scan.v $(RTL_FILES) $(EQUIV_JOB_TEMPLATE) \
	  --outputs $(EQUIV_DIR)/report.json -- \
	  $(PYTHON) scripts/equivalence.py --folder $(EQUIV_DIR) --top $(DESIGN_NAME) \
	  --netlist $(BUILD_DIR)/3_scan.v --stages $(BUILD_DIR)/synth/hints --template $(EQUIV_JOB_TEMPLATE) \
	  --liberty $(LIBERTY) --clocks $(CLOCK_PORTS) --remove-port scan_out --threads $(FLOW_THREADS) --budget $(EQUIV_BUDGET) \
	  --reference-command "$(EQUIV_REFERENCE)" --check-command "$(EQUIV_RUN)" --rtl $(RTL_FILES)

# Abstract and timing views of the placed block, for placing the level above before the block is routed
abstract: repair
	$(STAGE) $(BUILD_DIR)/stamps/abstract --log $(BUILD_DIR)/logs/abstract.log \
	  --inputs $(BUILD_DIR)/5_placed.def $(COMMON) $(CONSTRAINTS) flow/$(LEVEL)/abstract.tcl \
	  --outputs $(BUILD_DIR)/placed_views/$(DESIGN_NAME).lef $(foreach corner,ss tt ff,$(BUILD_DIR)/placed_views/$(DESIGN_NAME)_$(corner).lib) -- \
	  sh -c "$(foreach corner,SS TT FF,FLOW_CORNER=$(corner) $(PNR_RUN) flow/$(LEVEL)/abstract.tcl &&) true"

# Picture of the placed level
PICTURE_RESOLUTION ?= 0.08
picture:
	env QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD_DIR)/5_placed.def PICTURE_PNG=$(BUILD_DIR)/5_placed.png \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) openroad -no_splash -exit flow/common/picture.tcl

include flow/backend.mk
-include flow/backend_top.mk
