# Photinia-TOPO top: implementation
include = "signoff/topo_top.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth/topo_top.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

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
from = ["u_counters.rate_before_snapshot*", "u_counters.rate_after_snapshot*", "u_counters.dropped_snapshot*"]
reason = "snapshot registers, copied before snapshot_done rises and read by the ring master after it is synchronized"
