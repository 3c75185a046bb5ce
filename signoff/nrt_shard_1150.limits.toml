# Shard partition, 1.15 GHz speed grade: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000

[timing]

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.870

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

# Memory power at 1.15 GHz: the same energy per access as 3.0 mW at 1.06 GHz
[power]
macro_mw.fakeram_256x128 = 3.26

# Outline: the shard at 52% utilization, memories included, as in the 1.06 GHz grade
[[goal]]
figure = "die_area_um2"
max = 22993
