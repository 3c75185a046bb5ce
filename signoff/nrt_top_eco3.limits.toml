# Ucluelet-NRT top level after its third ECO: the specification's limits, the same as the top's
kind = "block"
kit = "asap7"
cells = 20000

[timing]

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.943

[[timing.clock]]
name = ["clk_mgmt"]
modes = ["func"]
period_ns = 5.0

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

# Pipe interfaces: 65% of the 943 ps period is spent in the forwarding stages
[[timing.port]]
name = ["pipe*"]
modes = ["func"]
input_ns = [0.0, 0.615]
output_ns = [0.0, 0.615]

[[timing.port]]
name = ["mgmt_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.0

# One lookup per cycle: the workload run prints FIGURE lookup_rate_gps
[[goal]]
figure = "bench_lookup_rate_gps"
min = 1.06

# Fixed latency for every pipe and shard: each run prints FIGURE latency_cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 14

# Outline: a rectangle between 1.2:1 and 1.6:1, wider than tall
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.2
max = 1.6

# Outline at RTL freeze: four shards at 52% utilization, the spine, the strips and the channels
[[goal]]
figure = "die_area_um2"
max = 119291
