# Photinia-TOPO tile: limits from the specification
kind = "block"
kit = "asap7"
cells = 50000                    # twice the planned 25,000 cells of one tile

[limits]
ir_drop_pct = 1.0                # the tile's share of the 3% per rail; the top has 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# One event accepted every 24 cycles, sustained
[[goal]]
figure = "bench_event_interval_cycles"
max = 24

# Fixed latency through a tile, register to register, the same for every event
[[goal]]
figure = "bench_max_latency_cycles"
max = 64

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

[[goal]]
figure = "latency_difference_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# Outline twice as wide as tall
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02

# Outline at RTL freeze: the placed cell area at 58% utilization of the core, 102.06 x 51.03 um
[[goal]]
figure = "die_area_um2"
min = 5150
max = 5260
