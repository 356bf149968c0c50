# Photinia-TOPO build

export FLOW_THREADS ?= 6
export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

TILE_DESIGN ?= designs/topo_tile.json
TOP_DESIGN ?= design.json
TILE_RTL ?= $(shell $(PYTHON) scripts/design_files.py $(TILE_DESIGN))
TOP_RTL ?= $(if $(wildcard $(TOP_DESIGN)),$(shell $(PYTHON) scripts/design_files.py $(TOP_DESIGN)),rtl/topo_pkg.sv $(filter-out rtl/topo_pkg.sv,$(wildcard rtl/*.sv)))

TILE = $(MAKE) --no-print-directory -f flow/level.mk LEVEL=topo_tile RTL_FILES="$(TILE_RTL)"
TOP = $(MAKE) --no-print-directory -f flow/level.mk LEVEL=topo_top RTL_FILES="$(TOP_RTL)"

.PHONY: synth-tile floorplan-tile gplace-tile place-tile equivalence-tile picture-tile
.PHONY: synth-top place-top picture-top early early-tile early-top test-checks ci-flow

# Tile
synth-tile:
	$(TILE) synth

floorplan-tile:
	$(TILE) floorplan

gplace-tile:
	$(TILE) scan
	$(PYTHON) scripts/check_floorplan.py --level topo_tile --def build/tile/3_scan.def

place-tile:
	$(TILE) repair
	$(PYTHON) scripts/check_floorplan.py --level topo_tile --def build/tile/5_placed.def
	$(PYTHON) scripts/check_slices.py --def build/tile/5_placed.def --sites build/tile/reports/slice_sites.csv

equivalence-tile:
	$(TILE) equivalence

picture-tile:
	$(TILE) picture

picture-top:
	$(TOP) picture PICTURE_RESOLUTION=0.3

# Top
synth-top:
	$(TOP) synth

place-top:
	$(TILE) views
	$(TOP) repair
	$(PYTHON) scripts/check_floorplan.py --level topo_top --def build/top/5_placed.def

# Top back end
TOP_SIGNOFF_THREADS ?= 6
TOP_STAGES := cts-top groute-top route-top final-top gds-top bumps-top flat-top views-top port-budgets-top

.PHONY: $(TOP_STAGES) final-picture-top signoff-partial-top signoff-top

$(TOP_STAGES): %-top:
	$(TILE) views gds
	$(TOP) $*

final-picture-top: final-top
	$(TOP) final-picture PICTURE_RESOLUTION=0.3

# Timing, clocks and layout checks between layouts
signoff-partial-top: gds-top
	signoff run signoff/topo_top.toml --only slack,electrical,clocks,placement,routing --out build/signoff/top_partial -j $(TOP_SIGNOFF_THREADS)

# Whole sign-off, never beside another one because of its memory
signoff-top: gds-top bumps-top
	signoff run signoff/topo_top.toml --out build/signoff/top_full -j $(TOP_SIGNOFF_THREADS)

# Early sign-off on constraints and taps
early: early-tile early-top

early-tile:
	$(TILE) scan
	signoff run signoff/topo_tile.toml --early build/tile/3_scan.def

early-top:
	$(TOP) synth
	signoff run signoff/topo_top.toml --early build/top/synth/topo_top.v

# Checks of the flow's own scripts on known bad inputs
test-checks:
	env PNR_COMMAND="$(PNR_RUN)" $(PYTHON) scripts/test_checks.py

# CI subset
ci-flow: gplace-tile equivalence-tile early test-checks

# Every test that CI runs
.PHONY: test
test:
	$(PYTHON) scripts/run_tests.py

include tools/tools.mk
include scripts/checks.mk
include flow/backend_targets.mk

# Timing on the crosstalk bound of both levels and flat, from sign-off's extraction
.PHONY: crosstalk crosstalk-tile crosstalk-top
crosstalk: crosstalk-tile crosstalk-top crosstalk-flat

crosstalk-tile:
	$(TILE) crosstalk

crosstalk-top crosstalk-flat: crosstalk-%:
	$(TOP) crosstalk$(subst -top,,-$*)

# Every level from a clean checkout to GDS, the sign-off runs, the crosstalk bound and the own checks.
# Each part runs even when an earlier one fails, and the target fails if any did.
.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory -k signoff-tile signoff-top flat-top crosstalk \
	  own-checks final-checks SCAN_TILE_NETLIST=build/tile/final.v SCAN_TOP_NETLIST=build/top/final.v

# Hand-off views of both levels
include flow/handoff.mk

# Metal-only ECO of one level: make eco-tile ECO_PATCH=eco/NAME.patch, or eco-top
.PHONY: eco-tile eco-top
eco-tile:
	$(TILE) patch

eco-top:
	$(TILE) views gds
	$(TOP) patch
