# Tile back end and sign-off

SIGNOFF_THREADS ?= 6

.PHONY: cts-tile groute-tile route-tile final-tile gds-tile views-tile final-picture-tile signoff-timing-tile signoff-tile

cts-tile:
	$(TILE) cts

groute-tile:
	$(TILE) groute

route-tile:
	$(TILE) route

final-tile:
	$(TILE) final

gds-tile:
	$(TILE) gds

views-tile:
	$(TILE) views

final-picture-tile: final-tile
	$(TILE) final-picture

# Timing and electrical checks only, between layouts
signoff-timing-tile: final-tile
	signoff run signoff/topo_tile.toml --only slack,electrical --out build/signoff/tile_timing -j $(SIGNOFF_THREADS)

# Whole sign-off, one at a time on a shared machine because of its memory
signoff-tile: gds-tile views-tile
	signoff run signoff/topo_tile.toml --out build/signoff/tile_full -j $(SIGNOFF_THREADS)
