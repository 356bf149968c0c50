# Photinia-TOPO top: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000                    # twice the planned 15,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0                # the top's share of the 3% per rail; each tile has 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Main clock at 1.0625 GHz, ring clock at 100 MHz, both functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Object bus from the deserializers alongside the west edge
[[timing.port]]
name = "obj_*"
modes = ["func"]
input_ns = [0.0, 0.376]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Decision and readout record to far neighbors on the east edge
[[timing.port]]
name = "decision*"
modes = ["func"]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "readout*"
modes = ["func"]
output_ns = [0.0, 0.424]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Ring host ports on the north edge, against the 100 MHz ring clock
[[timing.port]]
name = "ring_cmd_*"
modes = ["func"]
input_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ring_rsp_*"
modes = ["func"]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Drivers and loads on every other port, clocks, resets and scan included
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# One event accepted every 24 cycles, sustained
[[goal]]
figure = "bench_event_interval_cycles"
max = 24

# Fixed latency pin to pin, the same for every event
[[goal]]
figure = "bench_max_latency_cycles"
max = 80

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

[[goal]]
figure = "latency_difference_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline at RTL freeze: sixteen tiles in two columns of eight, channels and strips, 258.23 x 500.58 um
[[goal]]
figure = "die_area_um2"
max = 131000
