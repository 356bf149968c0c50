# Photinia-TOPO tile: implementation
include = "signoff/topo_tile.limits.toml"
design = "designs/topo_tile.json"

# The layout under judgement: the release build, or a metal-only ECO variant beside it (-D layout=build/NAME)
[vars]
layout = "build/tile"

[files]
synth = "build/tile/synth/topo_tile.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/topo_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/topo_tile_shift.sdc"]

# Port budgets from the top floorplan: inputs arrive at 55% of the period, outputs leave within 45%. Each input's
# earliest arrival comes from its driver in the top, as the plan derives it: the driving register's
# clock-to-output at FF with the early derate and the shortest wire, less the top's 25 ps skew limit
[[timing.port]]
name = "obj_valid"
modes = ["func"]
input_ns = [0.020, 0.518]

[[timing.port]]
name = "obj_data*"
modes = ["func"]
input_ns = [0.025, 0.518]

[[timing.port]]
name = "cfg_apply"
modes = ["func"]
input_ns = [0.030, 0.518]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.025, 0.518]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.518]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.518]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.518]

# Ring ports against the 100 MHz ring clock
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.015, 5.0]

[[timing.port]]
name = "ring_rst_n"
modes = ["func"]
input_ns = [0.020, 5.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 5.0]

# Every port at half the 10 ns period in scan shift, the inputs' earliest arrivals as in the functional mode
[[timing.port]]
name = "*"
modes = ["shift"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "obj_valid"
modes = ["shift"]
input_ns = [0.020, 5.0]

[[timing.port]]
name = "obj_data*"
modes = ["shift"]
input_ns = [0.025, 5.0]

[[timing.port]]
name = "cfg_apply"
modes = ["shift"]
input_ns = [0.030, 5.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.025, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.015, 5.0]

[[timing.port]]
name = "ring_rst_n"
modes = ["shift"]
input_ns = [0.020, 5.0]

# Drivers and loads as at the top
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Shadow configuration copied into the active registers of the clk domain
[[crossing]]
scheme = "static"
from = ["u_ring_node.overlap_threshold*", "u_ring_node.quality_min_*", "u_ring_node.target_mass*", "u_ring_node.window_*", "u_ring_node.g_window*"]
reason = "held configuration data: no shadow register changes from the commit request until the last copy, and the copy is enabled by cfg_apply, whose synchronizer is in topo_top"

# A tile one register stage late, with TILE_LATENCY moved to match, which the testbench must catch on its own figures
[[fault]]
patch = "tests/faults/tile_output_stage.patch"
fails = "bench"
