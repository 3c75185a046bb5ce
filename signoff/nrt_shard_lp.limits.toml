# Shard partition of the low-power release: the specification's limits, with a goal on power
kind = "block"
kit = "asap7"
cells = 36000

[timing]

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.943

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.0

# Outline at RTL freeze: the shard at 52% utilization, memories included
[[goal]]
figure = "die_area_um2"
max = 22993

# Power on the whole workload run at 943 ps, memory estimates included: about 42% below release 1.2's 48.68 mW
[[goal]]
figure = "power_mw"
max = 28.0
