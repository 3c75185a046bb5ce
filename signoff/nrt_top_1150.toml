# Top level of the 1.15 GHz speed grade: release 1.2's function at clk_core 870 ps, laid out from its
# own synthesis of release 1.0's RTL with the patches of releases 1.1 and 1.2, with the bridge mend made in
# metal only on that layout
include = "signoff/nrt_top_1150.limits.toml"
design = "designs/nrt_top_1150.json"

# The top reads four shard views and a die of 406 x 294 um: its tools get twice the time-outs.
patience = 2

# The grade's layout and shard views; the landing's early run points the views at those of the placed
# shard, and -D top_layout=build/top/orfs/results/asap7/nrt_top/eco2 with the 1.06 GHz block's views and
# a run of its shard re-times release 1.2's top against the grade's limits (make retime-1.2-1150).
[vars]
shard_views = "build/g1150/shard/abstract"
shard_lef = "build/g1150/top/shard_lef/nrt_shard.lef"
shard_gds = "build/g1150/shard/orfs/results/asap7/nrt_shard/eco/6_final.gds"
shard_report = "build/signoff/nrt_shard_1150/report.json"
top_layout = "build/g1150/top/orfs/results/asap7/nrt_top/eco3"

[files]
# The grade's synthesis of the mended RTL built header assembly otherwise than the routed top has it, and
# the equivalence check could not decide 117 registers against it. The golden netlist is therefore the
# grade's own synthesis that the routed top was laid out from, with the ECO's patch as new cells
# (flow/nrt_top_eco3/netlist_patch.py), and the rtl check holds the final netlist to the mended RTL.
synth = "build/g1150/eco3/golden/nrt_top.v"
def = "$top_layout/6_final.def"
gds = "$top_layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nrt_top_1150.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nrt_top_1150.shift.sdc"]

# Ports that the specification budgets in one mode only are timed in the other at half the period, as a
# tester drives and samples them.
[[timing.port]]
name = ["pipe*", "mgmt_*", "rst_*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# The grade's shard partition, hardened once and placed four times, with its own sign-off run. The top
# is laid out with a copy of its abstract LEF whose obstructions leave the pin rows open
# (flow/nrt_top/shard_lef.tcl).
[[macro]]
name = "nrt_shard"
lef = "$shard_lef"
gds = "$shard_gds"
report = "$shard_report"
lib = { slow = "$shard_views/nrt_shard_slow.lib", typical = "$shard_views/nrt_shard_typical.lib", fast = "$shard_views/nrt_shard_fast.lib" }

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mgmt_n"]
modes = ["func"]
reason = "reset pins, each sampled by the two-flop synchronizer of its own domain (nrt_reset_sync)"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_mgmt_n"]
modes = ["shift"]
reason = "scan_mode passes the reset pins to the registers directly, so the tester controls reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.request$*", "u_bridge.acknowledge$*"]
modes = ["func"]
reason = "request and acknowledge levels of the management bridge, two flops each (nrt_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.access_write$*", "u_bridge.access_addr[*", "u_bridge.access_wdata[*", "u_bridge.read_hold[*"]
modes = ["func"]
reason = "captured access and read data, held until the synchronized level that qualifies them has been seen"


# The pipe headers' PCP bits and the TPID bits that are zero in both 0x8100 and 0x88A8 are tied low.
[[allow]]
what = "constant_output"
names = ["pipe*_rsp_header[13]", "pipe*_rsp_header[14]", "pipe*_rsp_header[15]", "pipe*_rsp_header[16]",
         "pipe*_rsp_header[17]", "pipe*_rsp_header[18]", "pipe*_rsp_header[20]", "pipe*_rsp_header[22]",
         "pipe*_rsp_header[25]", "pipe*_rsp_header[26]", "pipe*_rsp_header[28]", "pipe*_rsp_header[29]",
         "pipe*_rsp_header[30]"]
reason = "PCP is always zero, and these TPID bits are zero for both tag protocol identifiers (0x8100, 0x88A8)"

# scan, stitched after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched by location after placement"

# Faults of release 1.2's overrun logic, each planted in its RTL patch: the bench must fail on every one
# at 870 ps too. Sign-off's mutants are drawn at random and may miss that logic.
[[fault]]
patch = "tests/faults/eco2_first_failure.patch"
build = "make NRT_GRADE=1150 eco3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_clear_kept.patch"
build = "make NRT_GRADE=1150 eco3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_bit30_clears.patch"
build = "make NRT_GRADE=1150 eco3-src"
fails = "bench"

# The bridge's reset window taken out of the mend
[[fault]]
patch = "tests/faults/eco3_no_reset_tail.patch"
build = "make NRT_GRADE=1150 eco3-src"
fails = "bench"

# The grade's hand-off views, committed in handoff/1150/ by make handoff-views-1150. The grade drops into
# the 1.06 GHz block's place, so its LEF and pin orders are also held to those committed in handoff/,
# which equal release 1.0's.
[[rebuilt]]
committed = "handoff/1150/nrt_top.lef"
built = "build/g1150/handoff/nrt_top.lef"

[[rebuilt]]
committed = "handoff/1150/nrt_top_*.lib"
built = "build/g1150/handoff/nrt_top_*.lib"

[[rebuilt]]
committed = "handoff/1150/nrt_top_pin_order.csv"
built = "build/g1150/handoff/nrt_top_pin_order.csv"

[[rebuilt]]
committed = "handoff/nrt_top.lef"
built = "build/g1150/handoff/nrt_top.lef"

[[rebuilt]]
committed = "handoff/nrt_top_pin_order.csv"
built = "build/g1150/handoff/nrt_top_pin_order.csv"

# The bridge mend is a metal-only ECO on the grade's routed top, on its spares. Every cell keeps its master
# and its place, fill included. The change routes its nets on M2 to M4 (with M1 for the pins), and the
# nets that it routes again lose their old segments on M5 to M7, so the power layers M8 and M9 and the
# vias that reach them are the layers that it leaves alone.
[frozen]
start = "build/g1150/top/orfs/results/asap7/nrt_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the bridge mend is a metal-only ECO on the grade's routed top: no cell is added, removed, moved or resized, and only the wires and vias of the changed nets differ"

# Size of the change. No cell is added, removed, moved or resized. The router takes up again only the
# nets that the ECO touches, while every other net is held.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 40

# Bumps, generated by flow/nrt_top/power_sources.tcl from release 1.0's layout (make power-sources-top),
# whose grid the grade keeps: each
# rail has one bump every 43.2 um in both directions, on every fourth M9 strap of its net, and each bump
# feeds its strap over a pad's length (three points 7.2 um apart). Die 406.08 x 293.76 um.
[power]
sources.VDD = [
  ["M9", 8.1, 14.4], ["M9", 8.1, 21.6], ["M9", 8.1, 28.8], ["M9", 8.1, 57.6], ["M9", 8.1, 64.8],
  ["M9", 8.1, 72.0], ["M9", 8.1, 100.8], ["M9", 8.1, 108.0], ["M9", 8.1, 115.2], ["M9", 8.1, 144.0],
  ["M9", 8.1, 151.2], ["M9", 8.1, 158.4], ["M9", 8.1, 187.2], ["M9", 8.1, 194.4], ["M9", 8.1, 201.6],
  ["M9", 8.1, 230.4], ["M9", 8.1, 237.6], ["M9", 8.1, 244.8], ["M9", 8.1, 273.6], ["M9", 8.1, 280.8],
  ["M9", 8.1, 288.0], ["M9", 51.3, 14.4], ["M9", 51.3, 21.6], ["M9", 51.3, 28.8], ["M9", 51.3, 57.6],
  ["M9", 51.3, 64.8], ["M9", 51.3, 72.0], ["M9", 51.3, 100.8], ["M9", 51.3, 108.0], ["M9", 51.3, 115.2],
  ["M9", 51.3, 144.0], ["M9", 51.3, 151.2], ["M9", 51.3, 158.4], ["M9", 51.3, 187.2], ["M9", 51.3, 194.4],
  ["M9", 51.3, 201.6], ["M9", 51.3, 230.4], ["M9", 51.3, 237.6], ["M9", 51.3, 244.8], ["M9", 51.3, 273.6],
  ["M9", 51.3, 280.8], ["M9", 51.3, 288.0], ["M9", 94.5, 14.4], ["M9", 94.5, 21.6], ["M9", 94.5, 28.8],
  ["M9", 94.5, 57.6], ["M9", 94.5, 64.8], ["M9", 94.5, 72.0], ["M9", 94.5, 100.8], ["M9", 94.5, 108.0],
  ["M9", 94.5, 115.2], ["M9", 94.5, 144.0], ["M9", 94.5, 151.2], ["M9", 94.5, 158.4], ["M9", 94.5, 187.2],
  ["M9", 94.5, 194.4], ["M9", 94.5, 201.6], ["M9", 94.5, 230.4], ["M9", 94.5, 237.6], ["M9", 94.5, 244.8],
  ["M9", 94.5, 273.6], ["M9", 94.5, 280.8], ["M9", 94.5, 288.0], ["M9", 137.7, 14.4], ["M9", 137.7, 21.6],
  ["M9", 137.7, 28.8], ["M9", 137.7, 57.6], ["M9", 137.7, 64.8], ["M9", 137.7, 72.0], ["M9", 137.7, 100.8],
  ["M9", 137.7, 108.0], ["M9", 137.7, 115.2], ["M9", 137.7, 144.0], ["M9", 137.7, 151.2], ["M9", 137.7, 158.4],
  ["M9", 137.7, 187.2], ["M9", 137.7, 194.4], ["M9", 137.7, 201.6], ["M9", 137.7, 230.4], ["M9", 137.7, 237.6],
  ["M9", 137.7, 244.8], ["M9", 137.7, 273.6], ["M9", 137.7, 280.8], ["M9", 137.7, 288.0], ["M9", 180.9, 14.4],
  ["M9", 180.9, 21.6], ["M9", 180.9, 28.8], ["M9", 180.9, 57.6], ["M9", 180.9, 64.8], ["M9", 180.9, 72.0],
  ["M9", 180.9, 100.8], ["M9", 180.9, 108.0], ["M9", 180.9, 115.2], ["M9", 180.9, 144.0], ["M9", 180.9, 151.2],
  ["M9", 180.9, 158.4], ["M9", 180.9, 187.2], ["M9", 180.9, 194.4], ["M9", 180.9, 201.6], ["M9", 180.9, 230.4],
  ["M9", 180.9, 237.6], ["M9", 180.9, 244.8], ["M9", 180.9, 273.6], ["M9", 180.9, 280.8], ["M9", 180.9, 288.0],
  ["M9", 224.1, 14.4], ["M9", 224.1, 21.6], ["M9", 224.1, 28.8], ["M9", 224.1, 57.6], ["M9", 224.1, 64.8],
  ["M9", 224.1, 72.0], ["M9", 224.1, 100.8], ["M9", 224.1, 108.0], ["M9", 224.1, 115.2], ["M9", 224.1, 144.0],
  ["M9", 224.1, 151.2], ["M9", 224.1, 158.4], ["M9", 224.1, 187.2], ["M9", 224.1, 194.4], ["M9", 224.1, 201.6],
  ["M9", 224.1, 230.4], ["M9", 224.1, 237.6], ["M9", 224.1, 244.8], ["M9", 224.1, 273.6], ["M9", 224.1, 280.8],
  ["M9", 224.1, 288.0], ["M9", 267.3, 14.4], ["M9", 267.3, 21.6], ["M9", 267.3, 28.8], ["M9", 267.3, 57.6],
  ["M9", 267.3, 64.8], ["M9", 267.3, 72.0], ["M9", 267.3, 100.8], ["M9", 267.3, 108.0], ["M9", 267.3, 115.2],
  ["M9", 267.3, 144.0], ["M9", 267.3, 151.2], ["M9", 267.3, 158.4], ["M9", 267.3, 187.2], ["M9", 267.3, 194.4],
  ["M9", 267.3, 201.6], ["M9", 267.3, 230.4], ["M9", 267.3, 237.6], ["M9", 267.3, 244.8], ["M9", 267.3, 273.6],
  ["M9", 267.3, 280.8], ["M9", 267.3, 288.0], ["M9", 310.5, 14.4], ["M9", 310.5, 21.6], ["M9", 310.5, 28.8],
  ["M9", 310.5, 57.6], ["M9", 310.5, 64.8], ["M9", 310.5, 72.0], ["M9", 310.5, 100.8], ["M9", 310.5, 108.0],
  ["M9", 310.5, 115.2], ["M9", 310.5, 144.0], ["M9", 310.5, 151.2], ["M9", 310.5, 158.4], ["M9", 310.5, 187.2],
  ["M9", 310.5, 194.4], ["M9", 310.5, 201.6], ["M9", 310.5, 230.4], ["M9", 310.5, 237.6], ["M9", 310.5, 244.8],
  ["M9", 310.5, 273.6], ["M9", 310.5, 280.8], ["M9", 310.5, 288.0], ["M9", 353.7, 14.4], ["M9", 353.7, 21.6],
  ["M9", 353.7, 28.8], ["M9", 353.7, 57.6], ["M9", 353.7, 64.8], ["M9", 353.7, 72.0], ["M9", 353.7, 100.8],
  ["M9", 353.7, 108.0], ["M9", 353.7, 115.2], ["M9", 353.7, 144.0], ["M9", 353.7, 151.2], ["M9", 353.7, 158.4],
  ["M9", 353.7, 187.2], ["M9", 353.7, 194.4], ["M9", 353.7, 201.6], ["M9", 353.7, 230.4], ["M9", 353.7, 237.6],
  ["M9", 353.7, 244.8], ["M9", 353.7, 273.6], ["M9", 353.7, 280.8], ["M9", 353.7, 288.0], ["M9", 396.9, 14.4],
  ["M9", 396.9, 21.6], ["M9", 396.9, 28.8], ["M9", 396.9, 57.6], ["M9", 396.9, 64.8], ["M9", 396.9, 72.0],
  ["M9", 396.9, 100.8], ["M9", 396.9, 108.0], ["M9", 396.9, 115.2], ["M9", 396.9, 144.0], ["M9", 396.9, 151.2],
  ["M9", 396.9, 158.4], ["M9", 396.9, 187.2], ["M9", 396.9, 194.4], ["M9", 396.9, 201.6], ["M9", 396.9, 230.4],
  ["M9", 396.9, 237.6], ["M9", 396.9, 244.8], ["M9", 396.9, 273.6], ["M9", 396.9, 280.8], ["M9", 396.9, 288.0],
]
sources.VSS = [
  ["M9", 24.3, 36.0], ["M9", 24.3, 43.2], ["M9", 24.3, 50.4], ["M9", 24.3, 79.2], ["M9", 24.3, 86.4],
  ["M9", 24.3, 93.6], ["M9", 24.3, 122.4], ["M9", 24.3, 129.6], ["M9", 24.3, 136.8], ["M9", 24.3, 165.6],
  ["M9", 24.3, 172.8], ["M9", 24.3, 180.0], ["M9", 24.3, 208.8], ["M9", 24.3, 216.0], ["M9", 24.3, 223.2],
  ["M9", 24.3, 252.0], ["M9", 24.3, 259.2], ["M9", 24.3, 266.4], ["M9", 67.5, 36.0], ["M9", 67.5, 43.2],
  ["M9", 67.5, 50.4], ["M9", 67.5, 79.2], ["M9", 67.5, 86.4], ["M9", 67.5, 93.6], ["M9", 67.5, 122.4],
  ["M9", 67.5, 129.6], ["M9", 67.5, 136.8], ["M9", 67.5, 165.6], ["M9", 67.5, 172.8], ["M9", 67.5, 180.0],
  ["M9", 67.5, 208.8], ["M9", 67.5, 216.0], ["M9", 67.5, 223.2], ["M9", 67.5, 252.0], ["M9", 67.5, 259.2],
  ["M9", 67.5, 266.4], ["M9", 110.7, 36.0], ["M9", 110.7, 43.2], ["M9", 110.7, 50.4], ["M9", 110.7, 79.2],
  ["M9", 110.7, 86.4], ["M9", 110.7, 93.6], ["M9", 110.7, 122.4], ["M9", 110.7, 129.6], ["M9", 110.7, 136.8],
  ["M9", 110.7, 165.6], ["M9", 110.7, 172.8], ["M9", 110.7, 180.0], ["M9", 110.7, 208.8], ["M9", 110.7, 216.0],
  ["M9", 110.7, 223.2], ["M9", 110.7, 252.0], ["M9", 110.7, 259.2], ["M9", 110.7, 266.4], ["M9", 153.9, 36.0],
  ["M9", 153.9, 43.2], ["M9", 153.9, 50.4], ["M9", 153.9, 79.2], ["M9", 153.9, 86.4], ["M9", 153.9, 93.6],
  ["M9", 153.9, 122.4], ["M9", 153.9, 129.6], ["M9", 153.9, 136.8], ["M9", 153.9, 165.6], ["M9", 153.9, 172.8],
  ["M9", 153.9, 180.0], ["M9", 153.9, 208.8], ["M9", 153.9, 216.0], ["M9", 153.9, 223.2], ["M9", 153.9, 252.0],
  ["M9", 153.9, 259.2], ["M9", 153.9, 266.4], ["M9", 197.1, 36.0], ["M9", 197.1, 43.2], ["M9", 197.1, 50.4],
  ["M9", 197.1, 79.2], ["M9", 197.1, 86.4], ["M9", 197.1, 93.6], ["M9", 197.1, 122.4], ["M9", 197.1, 129.6],
  ["M9", 197.1, 136.8], ["M9", 197.1, 165.6], ["M9", 197.1, 172.8], ["M9", 197.1, 180.0], ["M9", 197.1, 208.8],
  ["M9", 197.1, 216.0], ["M9", 197.1, 223.2], ["M9", 197.1, 252.0], ["M9", 197.1, 259.2], ["M9", 197.1, 266.4],
  ["M9", 240.3, 36.0], ["M9", 240.3, 43.2], ["M9", 240.3, 50.4], ["M9", 240.3, 79.2], ["M9", 240.3, 86.4],
  ["M9", 240.3, 93.6], ["M9", 240.3, 122.4], ["M9", 240.3, 129.6], ["M9", 240.3, 136.8], ["M9", 240.3, 165.6],
  ["M9", 240.3, 172.8], ["M9", 240.3, 180.0], ["M9", 240.3, 208.8], ["M9", 240.3, 216.0], ["M9", 240.3, 223.2],
  ["M9", 240.3, 252.0], ["M9", 240.3, 259.2], ["M9", 240.3, 266.4], ["M9", 283.5, 36.0], ["M9", 283.5, 43.2],
  ["M9", 283.5, 50.4], ["M9", 283.5, 79.2], ["M9", 283.5, 86.4], ["M9", 283.5, 93.6], ["M9", 283.5, 122.4],
  ["M9", 283.5, 129.6], ["M9", 283.5, 136.8], ["M9", 283.5, 165.6], ["M9", 283.5, 172.8], ["M9", 283.5, 180.0],
  ["M9", 283.5, 208.8], ["M9", 283.5, 216.0], ["M9", 283.5, 223.2], ["M9", 283.5, 252.0], ["M9", 283.5, 259.2],
  ["M9", 283.5, 266.4], ["M9", 326.7, 36.0], ["M9", 326.7, 43.2], ["M9", 326.7, 50.4], ["M9", 326.7, 79.2],
  ["M9", 326.7, 86.4], ["M9", 326.7, 93.6], ["M9", 326.7, 122.4], ["M9", 326.7, 129.6], ["M9", 326.7, 136.8],
  ["M9", 326.7, 165.6], ["M9", 326.7, 172.8], ["M9", 326.7, 180.0], ["M9", 326.7, 208.8], ["M9", 326.7, 216.0],
  ["M9", 326.7, 223.2], ["M9", 326.7, 252.0], ["M9", 326.7, 259.2], ["M9", 326.7, 266.4], ["M9", 369.9, 36.0],
  ["M9", 369.9, 43.2], ["M9", 369.9, 50.4], ["M9", 369.9, 79.2], ["M9", 369.9, 86.4], ["M9", 369.9, 93.6],
  ["M9", 369.9, 122.4], ["M9", 369.9, 129.6], ["M9", 369.9, 136.8], ["M9", 369.9, 165.6], ["M9", 369.9, 172.8],
  ["M9", 369.9, 180.0], ["M9", 369.9, 208.8], ["M9", 369.9, 216.0], ["M9", 369.9, 223.2], ["M9", 369.9, 252.0],
  ["M9", 369.9, 259.2], ["M9", 369.9, 266.4],
]
