# Photinia-TOPO top: trial metal-only ECO
include = "signoff/topo_top.toml"

# The patched layout must keep every cell and fill cell of the release layout in place, its pins and its outline
[frozen]
start = "build/top/final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a metal-only ECO reconnects spare cells and may change wiring only"
