# Shard partition of the 4K derivative (1,024 entries per shard): the specification's limits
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

# Outline: four 256x128 memories and the logic at 52% utilization, memories included
[[goal]]
figure = "die_area_um2"
max = 13200
