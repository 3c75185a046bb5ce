# Shard partition of the 4K derivative: 1,024 entries in four memories, clk_core 943 ps, its own outline
include = "signoff/nrt_shard_4k.limits.toml"
design = "designs/nrt_shard_4k.json"

[vars]
build = "build/g4k"

# The final stages run in the flow's variant eco, after the ECO round on the
# routed database. Sign-off reads the DEF, written next to the database.
[files]
synth = "$build/shard/synth/nrt_shard.v"
def = "$build/shard/orfs/results/asap7/nrt_shard/eco/6_final.def"
gds = "$build/shard/orfs/results/asap7/nrt_shard/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nrt_shard_4k.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nrt_shard.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The chains are stitched after global placement, so the scan ports are
# rewired and scan_en reaches every flop only in the layout.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Port budgets of the partition, as shares of the period. In func the home answer and the command outputs
# take the budgets derived for the derivative's floorplan in the constraints; the rest, and shift, keep
# the 1.06 GHz block's.
[[timing.port]]
name = ["x_req_a_*", "y_req_a_*", "y_req_b_*", "x_ans_a_*", "y_ans_a_*", "x_ans_b_*"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["home_req_*"]
input_pct = [0.0, 65.0]

[[timing.port]]
name = ["home_ans_*"]
modes = ["func"]
output_pct = [0.0, 78.0]

[[timing.port]]
name = ["cmd_*", "clear_done"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 68.0]

[[timing.port]]
name = ["home_ans_*", "cmd_*", "clear_done"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["rst_core_n", "scan_en"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 75.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_out*"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# The derivative's partition abstract, committed in handoff/4k/ by make handoff-views-4k
[[rebuilt]]
committed = "handoff/4k/nrt_shard.lef"
built = "build/g4k/handoff/nrt_shard.lef"

[[rebuilt]]
committed = "handoff/4k/nrt_shard_*.lib"
built = "build/g4k/handoff/nrt_shard_*.lib"
