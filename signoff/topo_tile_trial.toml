# Photinia-TOPO tile: trial metal-only ECO
include = "signoff/topo_tile.toml"

# The patched layout must keep every cell and fill cell of the release layout in place, its pins and its outline
[frozen]
start = "build/tile/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only ECO reconnects spare cells and may change wiring only"
