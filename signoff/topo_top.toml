# Photinia-TOPO top: implementation
include = "signoff/topo_top.limits.toml"
design = "design.json"

# The layout under judgement: the release build, or a metal-only ECO variant beside it (-D layout=build/NAME)
[vars]
layout = "build/top"

[files]
synth = "build/top/synth/topo_top.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/topo_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/topo_top_shift.sdc"]

# The tile, hardened on its own
[[macro]]
name = "topo_tile"
lef = "build/tile/topo_tile.lef"
gds = "build/tile/final.gds"
lib = { slow = "build/tile/topo_tile_ss.lib", typical = "build/tile/topo_tile_tt.lib", fast = "build/tile/topo_tile_ff.lib" }

# Bumps of each rail 50 um apart as 16 um pads, staggered between the rails, each with three feed points on
# every M9 strap of its net under the pad; scripts/top_bumps.py writes them from the floorplan
[power]
sources.VDD = [
  ["M9", 6.760, 4.151], ["M9", 6.760, 10.151], ["M9", 6.760, 16.151],
  ["M9", 19.260, 4.151], ["M9", 19.260, 10.151], ["M9", 19.260, 16.151],
  ["M9", 6.760, 54.151], ["M9", 6.760, 60.151], ["M9", 6.760, 66.151],
  ["M9", 19.260, 54.151], ["M9", 19.260, 60.151], ["M9", 19.260, 66.151],
  ["M9", 6.760, 104.151], ["M9", 6.760, 110.151], ["M9", 6.760, 116.151],
  ["M9", 19.260, 104.151], ["M9", 19.260, 110.151], ["M9", 19.260, 116.151],
  ["M9", 6.760, 154.151], ["M9", 6.760, 160.151], ["M9", 6.760, 166.151],
  ["M9", 19.260, 154.151], ["M9", 19.260, 160.151], ["M9", 19.260, 166.151],
  ["M9", 6.760, 204.151], ["M9", 6.760, 210.151], ["M9", 6.760, 216.151],
  ["M9", 19.260, 204.151], ["M9", 19.260, 210.151], ["M9", 19.260, 216.151],
  ["M9", 6.760, 254.151], ["M9", 6.760, 260.151], ["M9", 6.760, 266.151],
  ["M9", 19.260, 254.151], ["M9", 19.260, 260.151], ["M9", 19.260, 266.151],
  ["M9", 6.760, 304.151], ["M9", 6.760, 310.151], ["M9", 6.760, 316.151],
  ["M9", 19.260, 304.151], ["M9", 19.260, 310.151], ["M9", 19.260, 316.151],
  ["M9", 6.760, 354.151], ["M9", 6.760, 360.151], ["M9", 6.760, 366.151],
  ["M9", 19.260, 354.151], ["M9", 19.260, 360.151], ["M9", 19.260, 366.151],
  ["M9", 6.760, 404.151], ["M9", 6.760, 410.151], ["M9", 6.760, 416.151],
  ["M9", 19.260, 404.151], ["M9", 19.260, 410.151], ["M9", 19.260, 416.151],
  ["M9", 6.760, 454.151], ["M9", 6.760, 460.151], ["M9", 6.760, 466.151],
  ["M9", 19.260, 454.151], ["M9", 19.260, 460.151], ["M9", 19.260, 466.151],
  ["M9", 56.760, 4.151], ["M9", 56.760, 10.151], ["M9", 56.760, 16.151],
  ["M9", 69.260, 4.151], ["M9", 69.260, 10.151], ["M9", 69.260, 16.151],
  ["M9", 56.760, 54.151], ["M9", 56.760, 60.151], ["M9", 56.760, 66.151],
  ["M9", 69.260, 54.151], ["M9", 69.260, 60.151], ["M9", 69.260, 66.151],
  ["M9", 56.760, 104.151], ["M9", 56.760, 110.151], ["M9", 56.760, 116.151],
  ["M9", 69.260, 104.151], ["M9", 69.260, 110.151], ["M9", 69.260, 116.151],
  ["M9", 56.760, 154.151], ["M9", 56.760, 160.151], ["M9", 56.760, 166.151],
  ["M9", 69.260, 154.151], ["M9", 69.260, 160.151], ["M9", 69.260, 166.151],
  ["M9", 56.760, 204.151], ["M9", 56.760, 210.151], ["M9", 56.760, 216.151],
  ["M9", 69.260, 204.151], ["M9", 69.260, 210.151], ["M9", 69.260, 216.151],
  ["M9", 56.760, 254.151], ["M9", 56.760, 260.151], ["M9", 56.760, 266.151],
  ["M9", 69.260, 254.151], ["M9", 69.260, 260.151], ["M9", 69.260, 266.151],
  ["M9", 56.760, 304.151], ["M9", 56.760, 310.151], ["M9", 56.760, 316.151],
  ["M9", 69.260, 304.151], ["M9", 69.260, 310.151], ["M9", 69.260, 316.151],
  ["M9", 56.760, 354.151], ["M9", 56.760, 360.151], ["M9", 56.760, 366.151],
  ["M9", 69.260, 354.151], ["M9", 69.260, 360.151], ["M9", 69.260, 366.151],
  ["M9", 56.760, 404.151], ["M9", 56.760, 410.151], ["M9", 56.760, 416.151],
  ["M9", 69.260, 404.151], ["M9", 69.260, 410.151], ["M9", 69.260, 416.151],
  ["M9", 56.760, 454.151], ["M9", 56.760, 460.151], ["M9", 56.760, 466.151],
  ["M9", 69.260, 454.151], ["M9", 69.260, 460.151], ["M9", 69.260, 466.151],
  ["M9", 106.760, 4.151], ["M9", 106.760, 10.151], ["M9", 106.760, 16.151],
  ["M9", 119.260, 4.151], ["M9", 119.260, 10.151], ["M9", 119.260, 16.151],
  ["M9", 106.760, 54.151], ["M9", 106.760, 60.151], ["M9", 106.760, 66.151],
  ["M9", 119.260, 54.151], ["M9", 119.260, 60.151], ["M9", 119.260, 66.151],
  ["M9", 106.760, 104.151], ["M9", 106.760, 110.151], ["M9", 106.760, 116.151],
  ["M9", 119.260, 104.151], ["M9", 119.260, 110.151], ["M9", 119.260, 116.151],
  ["M9", 106.760, 154.151], ["M9", 106.760, 160.151], ["M9", 106.760, 166.151],
  ["M9", 119.260, 154.151], ["M9", 119.260, 160.151], ["M9", 119.260, 166.151],
  ["M9", 106.760, 204.151], ["M9", 106.760, 210.151], ["M9", 106.760, 216.151],
  ["M9", 119.260, 204.151], ["M9", 119.260, 210.151], ["M9", 119.260, 216.151],
  ["M9", 106.760, 254.151], ["M9", 106.760, 260.151], ["M9", 106.760, 266.151],
  ["M9", 119.260, 254.151], ["M9", 119.260, 260.151], ["M9", 119.260, 266.151],
  ["M9", 106.760, 304.151], ["M9", 106.760, 310.151], ["M9", 106.760, 316.151],
  ["M9", 119.260, 304.151], ["M9", 119.260, 310.151], ["M9", 119.260, 316.151],
  ["M9", 106.760, 354.151], ["M9", 106.760, 360.151], ["M9", 106.760, 366.151],
  ["M9", 119.260, 354.151], ["M9", 119.260, 360.151], ["M9", 119.260, 366.151],
  ["M9", 106.760, 404.151], ["M9", 106.760, 410.151], ["M9", 106.760, 416.151],
  ["M9", 119.260, 404.151], ["M9", 119.260, 410.151], ["M9", 119.260, 416.151],
  ["M9", 106.760, 454.151], ["M9", 106.760, 460.151], ["M9", 106.760, 466.151],
  ["M9", 119.260, 454.151], ["M9", 119.260, 460.151], ["M9", 119.260, 466.151],
  ["M9", 156.760, 4.151], ["M9", 156.760, 10.151], ["M9", 156.760, 16.151],
  ["M9", 169.260, 4.151], ["M9", 169.260, 10.151], ["M9", 169.260, 16.151],
  ["M9", 156.760, 54.151], ["M9", 156.760, 60.151], ["M9", 156.760, 66.151],
  ["M9", 169.260, 54.151], ["M9", 169.260, 60.151], ["M9", 169.260, 66.151],
  ["M9", 156.760, 104.151], ["M9", 156.760, 110.151], ["M9", 156.760, 116.151],
  ["M9", 169.260, 104.151], ["M9", 169.260, 110.151], ["M9", 169.260, 116.151],
  ["M9", 156.760, 154.151], ["M9", 156.760, 160.151], ["M9", 156.760, 166.151],
  ["M9", 169.260, 154.151], ["M9", 169.260, 160.151], ["M9", 169.260, 166.151],
  ["M9", 156.760, 204.151], ["M9", 156.760, 210.151], ["M9", 156.760, 216.151],
  ["M9", 169.260, 204.151], ["M9", 169.260, 210.151], ["M9", 169.260, 216.151],
  ["M9", 156.760, 254.151], ["M9", 156.760, 260.151], ["M9", 156.760, 266.151],
  ["M9", 169.260, 254.151], ["M9", 169.260, 260.151], ["M9", 169.260, 266.151],
  ["M9", 156.760, 304.151], ["M9", 156.760, 310.151], ["M9", 156.760, 316.151],
  ["M9", 169.260, 304.151], ["M9", 169.260, 310.151], ["M9", 169.260, 316.151],
  ["M9", 156.760, 354.151], ["M9", 156.760, 360.151], ["M9", 156.760, 366.151],
  ["M9", 169.260, 354.151], ["M9", 169.260, 360.151], ["M9", 169.260, 366.151],
  ["M9", 156.760, 404.151], ["M9", 156.760, 410.151], ["M9", 156.760, 416.151],
  ["M9", 169.260, 404.151], ["M9", 169.260, 410.151], ["M9", 169.260, 416.151],
  ["M9", 156.760, 454.151], ["M9", 156.760, 460.151], ["M9", 156.760, 466.151],
  ["M9", 169.260, 454.151], ["M9", 169.260, 460.151], ["M9", 169.260, 466.151],
  ["M9", 206.760, 4.151], ["M9", 206.760, 10.151], ["M9", 206.760, 16.151],
  ["M9", 219.260, 4.151], ["M9", 219.260, 10.151], ["M9", 219.260, 16.151],
  ["M9", 206.760, 54.151], ["M9", 206.760, 60.151], ["M9", 206.760, 66.151],
  ["M9", 219.260, 54.151], ["M9", 219.260, 60.151], ["M9", 219.260, 66.151],
  ["M9", 206.760, 104.151], ["M9", 206.760, 110.151], ["M9", 206.760, 116.151],
  ["M9", 219.260, 104.151], ["M9", 219.260, 110.151], ["M9", 219.260, 116.151],
  ["M9", 206.760, 154.151], ["M9", 206.760, 160.151], ["M9", 206.760, 166.151],
  ["M9", 219.260, 154.151], ["M9", 219.260, 160.151], ["M9", 219.260, 166.151],
  ["M9", 206.760, 204.151], ["M9", 206.760, 210.151], ["M9", 206.760, 216.151],
  ["M9", 219.260, 204.151], ["M9", 219.260, 210.151], ["M9", 219.260, 216.151],
  ["M9", 206.760, 254.151], ["M9", 206.760, 260.151], ["M9", 206.760, 266.151],
  ["M9", 219.260, 254.151], ["M9", 219.260, 260.151], ["M9", 219.260, 266.151],
  ["M9", 206.760, 304.151], ["M9", 206.760, 310.151], ["M9", 206.760, 316.151],
  ["M9", 219.260, 304.151], ["M9", 219.260, 310.151], ["M9", 219.260, 316.151],
  ["M9", 206.760, 354.151], ["M9", 206.760, 360.151], ["M9", 206.760, 366.151],
  ["M9", 219.260, 354.151], ["M9", 219.260, 360.151], ["M9", 219.260, 366.151],
  ["M9", 206.760, 404.151], ["M9", 206.760, 410.151], ["M9", 206.760, 416.151],
  ["M9", 219.260, 404.151], ["M9", 219.260, 410.151], ["M9", 219.260, 416.151],
  ["M9", 206.760, 454.151], ["M9", 206.760, 460.151], ["M9", 206.760, 466.151],
  ["M9", 219.260, 454.151], ["M9", 219.260, 460.151], ["M9", 219.260, 466.151],
]
sources.VSS = [
  ["M9", 29.160, 29.151], ["M9", 29.160, 35.151], ["M9", 29.160, 41.151],
  ["M9", 41.660, 29.151], ["M9", 41.660, 35.151], ["M9", 41.660, 41.151],
  ["M9", 29.160, 79.151], ["M9", 29.160, 85.151], ["M9", 29.160, 91.151],
  ["M9", 41.660, 79.151], ["M9", 41.660, 85.151], ["M9", 41.660, 91.151],
  ["M9", 29.160, 129.151], ["M9", 29.160, 135.151], ["M9", 29.160, 141.151],
  ["M9", 41.660, 129.151], ["M9", 41.660, 135.151], ["M9", 41.660, 141.151],
  ["M9", 29.160, 179.151], ["M9", 29.160, 185.151], ["M9", 29.160, 191.151],
  ["M9", 41.660, 179.151], ["M9", 41.660, 185.151], ["M9", 41.660, 191.151],
  ["M9", 29.160, 229.151], ["M9", 29.160, 235.151], ["M9", 29.160, 241.151],
  ["M9", 41.660, 229.151], ["M9", 41.660, 235.151], ["M9", 41.660, 241.151],
  ["M9", 29.160, 279.151], ["M9", 29.160, 285.151], ["M9", 29.160, 291.151],
  ["M9", 41.660, 279.151], ["M9", 41.660, 285.151], ["M9", 41.660, 291.151],
  ["M9", 29.160, 329.151], ["M9", 29.160, 335.151], ["M9", 29.160, 341.151],
  ["M9", 41.660, 329.151], ["M9", 41.660, 335.151], ["M9", 41.660, 341.151],
  ["M9", 29.160, 379.151], ["M9", 29.160, 385.151], ["M9", 29.160, 391.151],
  ["M9", 41.660, 379.151], ["M9", 41.660, 385.151], ["M9", 41.660, 391.151],
  ["M9", 29.160, 429.151], ["M9", 29.160, 435.151], ["M9", 29.160, 441.151],
  ["M9", 41.660, 429.151], ["M9", 41.660, 435.151], ["M9", 41.660, 441.151],
  ["M9", 29.160, 479.151], ["M9", 29.160, 485.151], ["M9", 29.160, 491.151],
  ["M9", 41.660, 479.151], ["M9", 41.660, 485.151], ["M9", 41.660, 491.151],
  ["M9", 79.160, 29.151], ["M9", 79.160, 35.151], ["M9", 79.160, 41.151],
  ["M9", 91.660, 29.151], ["M9", 91.660, 35.151], ["M9", 91.660, 41.151],
  ["M9", 79.160, 79.151], ["M9", 79.160, 85.151], ["M9", 79.160, 91.151],
  ["M9", 91.660, 79.151], ["M9", 91.660, 85.151], ["M9", 91.660, 91.151],
  ["M9", 79.160, 129.151], ["M9", 79.160, 135.151], ["M9", 79.160, 141.151],
  ["M9", 91.660, 129.151], ["M9", 91.660, 135.151], ["M9", 91.660, 141.151],
  ["M9", 79.160, 179.151], ["M9", 79.160, 185.151], ["M9", 79.160, 191.151],
  ["M9", 91.660, 179.151], ["M9", 91.660, 185.151], ["M9", 91.660, 191.151],
  ["M9", 79.160, 229.151], ["M9", 79.160, 235.151], ["M9", 79.160, 241.151],
  ["M9", 91.660, 229.151], ["M9", 91.660, 235.151], ["M9", 91.660, 241.151],
  ["M9", 79.160, 279.151], ["M9", 79.160, 285.151], ["M9", 79.160, 291.151],
  ["M9", 91.660, 279.151], ["M9", 91.660, 285.151], ["M9", 91.660, 291.151],
  ["M9", 79.160, 329.151], ["M9", 79.160, 335.151], ["M9", 79.160, 341.151],
  ["M9", 91.660, 329.151], ["M9", 91.660, 335.151], ["M9", 91.660, 341.151],
  ["M9", 79.160, 379.151], ["M9", 79.160, 385.151], ["M9", 79.160, 391.151],
  ["M9", 91.660, 379.151], ["M9", 91.660, 385.151], ["M9", 91.660, 391.151],
  ["M9", 79.160, 429.151], ["M9", 79.160, 435.151], ["M9", 79.160, 441.151],
  ["M9", 91.660, 429.151], ["M9", 91.660, 435.151], ["M9", 91.660, 441.151],
  ["M9", 79.160, 479.151], ["M9", 79.160, 485.151], ["M9", 79.160, 491.151],
  ["M9", 91.660, 479.151], ["M9", 91.660, 485.151], ["M9", 91.660, 491.151],
  ["M9", 129.160, 29.151], ["M9", 129.160, 35.151], ["M9", 129.160, 41.151],
  ["M9", 141.660, 29.151], ["M9", 141.660, 35.151], ["M9", 141.660, 41.151],
  ["M9", 129.160, 79.151], ["M9", 129.160, 85.151], ["M9", 129.160, 91.151],
  ["M9", 141.660, 79.151], ["M9", 141.660, 85.151], ["M9", 141.660, 91.151],
  ["M9", 129.160, 129.151], ["M9", 129.160, 135.151], ["M9", 129.160, 141.151],
  ["M9", 141.660, 129.151], ["M9", 141.660, 135.151], ["M9", 141.660, 141.151],
  ["M9", 129.160, 179.151], ["M9", 129.160, 185.151], ["M9", 129.160, 191.151],
  ["M9", 141.660, 179.151], ["M9", 141.660, 185.151], ["M9", 141.660, 191.151],
  ["M9", 129.160, 229.151], ["M9", 129.160, 235.151], ["M9", 129.160, 241.151],
  ["M9", 141.660, 229.151], ["M9", 141.660, 235.151], ["M9", 141.660, 241.151],
  ["M9", 129.160, 279.151], ["M9", 129.160, 285.151], ["M9", 129.160, 291.151],
  ["M9", 141.660, 279.151], ["M9", 141.660, 285.151], ["M9", 141.660, 291.151],
  ["M9", 129.160, 329.151], ["M9", 129.160, 335.151], ["M9", 129.160, 341.151],
  ["M9", 141.660, 329.151], ["M9", 141.660, 335.151], ["M9", 141.660, 341.151],
  ["M9", 129.160, 379.151], ["M9", 129.160, 385.151], ["M9", 129.160, 391.151],
  ["M9", 141.660, 379.151], ["M9", 141.660, 385.151], ["M9", 141.660, 391.151],
  ["M9", 129.160, 429.151], ["M9", 129.160, 435.151], ["M9", 129.160, 441.151],
  ["M9", 141.660, 429.151], ["M9", 141.660, 435.151], ["M9", 141.660, 441.151],
  ["M9", 129.160, 479.151], ["M9", 129.160, 485.151], ["M9", 129.160, 491.151],
  ["M9", 141.660, 479.151], ["M9", 141.660, 485.151], ["M9", 141.660, 491.151],
  ["M9", 179.160, 29.151], ["M9", 179.160, 35.151], ["M9", 179.160, 41.151],
  ["M9", 191.660, 29.151], ["M9", 191.660, 35.151], ["M9", 191.660, 41.151],
  ["M9", 179.160, 79.151], ["M9", 179.160, 85.151], ["M9", 179.160, 91.151],
  ["M9", 191.660, 79.151], ["M9", 191.660, 85.151], ["M9", 191.660, 91.151],
  ["M9", 179.160, 129.151], ["M9", 179.160, 135.151], ["M9", 179.160, 141.151],
  ["M9", 191.660, 129.151], ["M9", 191.660, 135.151], ["M9", 191.660, 141.151],
  ["M9", 179.160, 179.151], ["M9", 179.160, 185.151], ["M9", 179.160, 191.151],
  ["M9", 191.660, 179.151], ["M9", 191.660, 185.151], ["M9", 191.660, 191.151],
  ["M9", 179.160, 229.151], ["M9", 179.160, 235.151], ["M9", 179.160, 241.151],
  ["M9", 191.660, 229.151], ["M9", 191.660, 235.151], ["M9", 191.660, 241.151],
  ["M9", 179.160, 279.151], ["M9", 179.160, 285.151], ["M9", 179.160, 291.151],
  ["M9", 191.660, 279.151], ["M9", 191.660, 285.151], ["M9", 191.660, 291.151],
  ["M9", 179.160, 329.151], ["M9", 179.160, 335.151], ["M9", 179.160, 341.151],
  ["M9", 191.660, 329.151], ["M9", 191.660, 335.151], ["M9", 191.660, 341.151],
  ["M9", 179.160, 379.151], ["M9", 179.160, 385.151], ["M9", 179.160, 391.151],
  ["M9", 191.660, 379.151], ["M9", 191.660, 385.151], ["M9", 191.660, 391.151],
  ["M9", 179.160, 429.151], ["M9", 179.160, 435.151], ["M9", 179.160, 441.151],
  ["M9", 191.660, 429.151], ["M9", 191.660, 435.151], ["M9", 191.660, 441.151],
  ["M9", 179.160, 479.151], ["M9", 179.160, 485.151], ["M9", 179.160, 491.151],
  ["M9", 191.660, 479.151], ["M9", 191.660, 485.151], ["M9", 191.660, 491.151],
  ["M9", 229.160, 29.151], ["M9", 229.160, 35.151], ["M9", 229.160, 41.151],
  ["M9", 241.660, 29.151], ["M9", 241.660, 35.151], ["M9", 241.660, 41.151],
  ["M9", 229.160, 79.151], ["M9", 229.160, 85.151], ["M9", 229.160, 91.151],
  ["M9", 241.660, 79.151], ["M9", 241.660, 85.151], ["M9", 241.660, 91.151],
  ["M9", 229.160, 129.151], ["M9", 229.160, 135.151], ["M9", 229.160, 141.151],
  ["M9", 241.660, 129.151], ["M9", 241.660, 135.151], ["M9", 241.660, 141.151],
  ["M9", 229.160, 179.151], ["M9", 229.160, 185.151], ["M9", 229.160, 191.151],
  ["M9", 241.660, 179.151], ["M9", 241.660, 185.151], ["M9", 241.660, 191.151],
  ["M9", 229.160, 229.151], ["M9", 229.160, 235.151], ["M9", 229.160, 241.151],
  ["M9", 241.660, 229.151], ["M9", 241.660, 235.151], ["M9", 241.660, 241.151],
  ["M9", 229.160, 279.151], ["M9", 229.160, 285.151], ["M9", 229.160, 291.151],
  ["M9", 241.660, 279.151], ["M9", 241.660, 285.151], ["M9", 241.660, 291.151],
  ["M9", 229.160, 329.151], ["M9", 229.160, 335.151], ["M9", 229.160, 341.151],
  ["M9", 241.660, 329.151], ["M9", 241.660, 335.151], ["M9", 241.660, 341.151],
  ["M9", 229.160, 379.151], ["M9", 229.160, 385.151], ["M9", 229.160, 391.151],
  ["M9", 241.660, 379.151], ["M9", 241.660, 385.151], ["M9", 241.660, 391.151],
  ["M9", 229.160, 429.151], ["M9", 229.160, 435.151], ["M9", 229.160, 441.151],
  ["M9", 241.660, 429.151], ["M9", 241.660, 435.151], ["M9", 241.660, 441.151],
  ["M9", 229.160, 479.151], ["M9", 229.160, 485.151], ["M9", 229.160, 491.151],
  ["M9", 241.660, 479.151], ["M9", 241.660, 485.151], ["M9", 241.660, 491.151],
]

# Scan ports in functional mode, as the ports beside them
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.470]

# Every port at half the 10 ns period in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in after the floorplan and stitched into the tile chains after global placement"

# External resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside, asserted at once and released through two-stage synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "scan shift holds no reset value; the resets only pass the synchronizers' scan muxes in this mode"

# Commit and snapshot handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_master.apply_request", "u_ring_master.snapshot_request", "u_apply.apply_held", "u_apply.apply_done", "u_counters.snapshot_done"]
reason = "single-bit request and acknowledge levels of the commit and snapshot handshakes"

# Held data behind the handshakes
[[crossing]]
scheme = "qualified"
from = ["u_ring_master.u_registers.*"]
reason = "top shadow configuration, held still from the commit request until the tagged event has copied it"

[[crossing]]
scheme = "qualified"
from = ["u_counters.rate_before_snapshot*", "u_counters.rate_after_snapshot*", "u_counters.dropped_snapshot*", "u_counters.snapshot_sequence*"]
reason = "snapshot registers and the snapshot sequence bit, loaded only in a copy cycle: copied before snapshot_done rises and read by the ring master after it is synchronized; after a ring reset or a time-out, a last copy comes within three clk cycles of the request's fall, and the host's next read at least 4 ring_clk cycles after it"

# Faults of the counter clear, the sequence bit and the revision field, which the top's testbench must catch
[[fault]]
patch = "tests/faults/clear_skipped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/clear_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dropped_not_cleared.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sequence_stuck.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision_bit.patch"
fails = "bench"

# Faults that the testbench's own figures and the cases of a main reset, a request's arrival and the responses must catch
[[fault]]
patch = "tests/faults/handshake_timeout_256.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/addresses_swapped.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/top_output_stage.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/cancel_outcome.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/armed_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ignored_counted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/decision_lost.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/refusal_status.patch"
fails = "bench"
