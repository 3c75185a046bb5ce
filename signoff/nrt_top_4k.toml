# Top level of the 4K derivative: release 1.2's function at 1,024 entries per shard and clk_core 943 ps,
# laid out in its own outline from its own synthesis of release 1.0's RTL with the patches of releases 1.1
# and 1.2, with the bridge mend made in metal only on that layout
include = "signoff/nrt_top_4k.limits.toml"
design = "designs/nrt_top_4k.json"

# The top reads four shard views: its tools get twice the time-outs.
patience = 2

# The derivative's layout and shard views; the landing's early run points the views at those of the
# placed shard.
[vars]
shard_views = "build/g4k/shard/abstract"
shard_lef = "build/g4k/top/shard_lef/nrt_shard.lef"
shard_gds = "build/g4k/shard/orfs/results/asap7/nrt_shard/eco/6_final.gds"
shard_report = "build/signoff/nrt_shard_4k/report.json"
top_layout = "build/g4k/top/orfs/results/asap7/nrt_top/eco3"

[files]
synth = "build/g4k/eco3/synth/nrt_top.v"
def = "$top_layout/6_final.def"
gds = "$top_layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nrt_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nrt_top.shift.sdc"]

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

# The derivative's shard partition, hardened once and placed four times, with its own sign-off run. The top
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
# at 1,024 entries too. Sign-off's mutants are drawn at random and may miss that logic.
[[fault]]
patch = "tests/faults/eco2_first_failure.patch"
build = "make NRT_GRADE=4k eco3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_clear_kept.patch"
build = "make NRT_GRADE=4k eco3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco2_bit30_clears.patch"
build = "make NRT_GRADE=4k eco3-src"
fails = "bench"

# The bridge's reset window taken out of the mend
[[fault]]
patch = "tests/faults/eco3_no_reset_tail.patch"
build = "make NRT_GRADE=4k eco3-src"
fails = "bench"

# Faults of the range check, which is built only below 2,048 entries. Each patches the committed RTL, and
# the releases' patches are applied over it.
[[fault]]
patch = "tests/faults/4k_beyond_lookups_passed.patch"
build = "make NRT_GRADE=4k eco3-src"
fails = "bench"

[[fault]]
patch = "tests/faults/4k_beyond_commands_issued.patch"
build = "make NRT_GRADE=4k eco3-src"
fails = "bench"

# The derivative's hand-off views, committed in handoff/4k/ by make handoff-views-4k
[[rebuilt]]
committed = "handoff/4k/nrt_top.lef"
built = "build/g4k/handoff/nrt_top.lef"

[[rebuilt]]
committed = "handoff/4k/nrt_top_*.lib"
built = "build/g4k/handoff/nrt_top_*.lib"

[[rebuilt]]
committed = "handoff/4k/nrt_top_pin_order.csv"
built = "build/g4k/handoff/nrt_top_pin_order.csv"

# The bridge mend is a metal-only ECO on the derivative's routed top, on its spares. Every cell keeps its master
# and its place, fill included. The change routes its nets on M2 to M4 (with M1 for the pins), and the
# nets that it routes again lose their old segments on M5 to M7, so the power layers M8 and M9 and the
# vias that reach them are the layers that it leaves alone.
[frozen]
start = "build/g4k/top/orfs/results/asap7/nrt_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the bridge mend is a metal-only ECO on the derivative's routed top: no cell is added, removed, moved or resized, and only the wires and vias of the changed nets differ"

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

# Bumps, generated by flow/nrt_top/power_sources.tcl from the layout (make power-sources-top): each
# rail has one bump every 43.2 um in both directions, on every fourth M9 strap of its net, and each bump
# feeds its strap over a pad's length (three points 7.2 um apart). Die 302.40 x 241.92 um.
[power]
sources.VDD = [
  ["M9", 8.1, 14.4], ["M9", 8.1, 21.6], ["M9", 8.1, 28.8], ["M9", 8.1, 57.6], ["M9", 8.1, 64.8],
  ["M9", 8.1, 72.0], ["M9", 8.1, 100.8], ["M9", 8.1, 108.0], ["M9", 8.1, 115.2], ["M9", 8.1, 144.0],
  ["M9", 8.1, 151.2], ["M9", 8.1, 158.4], ["M9", 8.1, 187.2], ["M9", 8.1, 194.4], ["M9", 8.1, 201.6],
  ["M9", 51.3, 14.4], ["M9", 51.3, 21.6], ["M9", 51.3, 28.8], ["M9", 51.3, 57.6], ["M9", 51.3, 64.8],
  ["M9", 51.3, 72.0], ["M9", 51.3, 100.8], ["M9", 51.3, 108.0], ["M9", 51.3, 115.2], ["M9", 51.3, 144.0],
  ["M9", 51.3, 151.2], ["M9", 51.3, 158.4], ["M9", 51.3, 187.2], ["M9", 51.3, 194.4], ["M9", 51.3, 201.6],
  ["M9", 94.5, 14.4], ["M9", 94.5, 21.6], ["M9", 94.5, 28.8], ["M9", 94.5, 57.6], ["M9", 94.5, 64.8],
  ["M9", 94.5, 72.0], ["M9", 94.5, 100.8], ["M9", 94.5, 108.0], ["M9", 94.5, 115.2], ["M9", 94.5, 144.0],
  ["M9", 94.5, 151.2], ["M9", 94.5, 158.4], ["M9", 94.5, 187.2], ["M9", 94.5, 194.4], ["M9", 94.5, 201.6],
  ["M9", 137.7, 14.4], ["M9", 137.7, 21.6], ["M9", 137.7, 28.8], ["M9", 137.7, 57.6], ["M9", 137.7, 64.8],
  ["M9", 137.7, 72.0], ["M9", 137.7, 100.8], ["M9", 137.7, 108.0], ["M9", 137.7, 115.2], ["M9", 137.7, 144.0],
  ["M9", 137.7, 151.2], ["M9", 137.7, 158.4], ["M9", 137.7, 187.2], ["M9", 137.7, 194.4], ["M9", 137.7, 201.6],
  ["M9", 180.9, 14.4], ["M9", 180.9, 21.6], ["M9", 180.9, 28.8], ["M9", 180.9, 57.6], ["M9", 180.9, 64.8],
  ["M9", 180.9, 72.0], ["M9", 180.9, 100.8], ["M9", 180.9, 108.0], ["M9", 180.9, 115.2], ["M9", 180.9, 144.0],
  ["M9", 180.9, 151.2], ["M9", 180.9, 158.4], ["M9", 180.9, 187.2], ["M9", 180.9, 194.4], ["M9", 180.9, 201.6],
  ["M9", 224.1, 14.4], ["M9", 224.1, 21.6], ["M9", 224.1, 28.8], ["M9", 224.1, 57.6], ["M9", 224.1, 64.8],
  ["M9", 224.1, 72.0], ["M9", 224.1, 100.8], ["M9", 224.1, 108.0], ["M9", 224.1, 115.2], ["M9", 224.1, 144.0],
  ["M9", 224.1, 151.2], ["M9", 224.1, 158.4], ["M9", 224.1, 187.2], ["M9", 224.1, 194.4], ["M9", 224.1, 201.6],
  ["M9", 267.3, 14.4], ["M9", 267.3, 21.6], ["M9", 267.3, 28.8], ["M9", 267.3, 57.6], ["M9", 267.3, 64.8],
  ["M9", 267.3, 72.0], ["M9", 267.3, 100.8], ["M9", 267.3, 108.0], ["M9", 267.3, 115.2], ["M9", 267.3, 144.0],
  ["M9", 267.3, 151.2], ["M9", 267.3, 158.4], ["M9", 267.3, 187.2], ["M9", 267.3, 194.4], ["M9", 267.3, 201.6],
]
sources.VSS = [
  ["M9", 24.3, 36.0], ["M9", 24.3, 43.2], ["M9", 24.3, 50.4], ["M9", 24.3, 79.2], ["M9", 24.3, 86.4],
  ["M9", 24.3, 93.6], ["M9", 24.3, 122.4], ["M9", 24.3, 129.6], ["M9", 24.3, 136.8], ["M9", 24.3, 165.6],
  ["M9", 24.3, 172.8], ["M9", 24.3, 180.0], ["M9", 24.3, 208.8], ["M9", 24.3, 216.0], ["M9", 24.3, 223.2],
  ["M9", 67.5, 36.0], ["M9", 67.5, 43.2], ["M9", 67.5, 50.4], ["M9", 67.5, 79.2], ["M9", 67.5, 86.4],
  ["M9", 67.5, 93.6], ["M9", 67.5, 122.4], ["M9", 67.5, 129.6], ["M9", 67.5, 136.8], ["M9", 67.5, 165.6],
  ["M9", 67.5, 172.8], ["M9", 67.5, 180.0], ["M9", 67.5, 208.8], ["M9", 67.5, 216.0], ["M9", 67.5, 223.2],
  ["M9", 110.7, 36.0], ["M9", 110.7, 43.2], ["M9", 110.7, 50.4], ["M9", 110.7, 79.2], ["M9", 110.7, 86.4],
  ["M9", 110.7, 93.6], ["M9", 110.7, 122.4], ["M9", 110.7, 129.6], ["M9", 110.7, 136.8], ["M9", 110.7, 165.6],
  ["M9", 110.7, 172.8], ["M9", 110.7, 180.0], ["M9", 110.7, 208.8], ["M9", 110.7, 216.0], ["M9", 110.7, 223.2],
  ["M9", 153.9, 36.0], ["M9", 153.9, 43.2], ["M9", 153.9, 50.4], ["M9", 153.9, 79.2], ["M9", 153.9, 86.4],
  ["M9", 153.9, 93.6], ["M9", 153.9, 122.4], ["M9", 153.9, 129.6], ["M9", 153.9, 136.8], ["M9", 153.9, 165.6],
  ["M9", 153.9, 172.8], ["M9", 153.9, 180.0], ["M9", 153.9, 208.8], ["M9", 153.9, 216.0], ["M9", 153.9, 223.2],
  ["M9", 197.1, 36.0], ["M9", 197.1, 43.2], ["M9", 197.1, 50.4], ["M9", 197.1, 79.2], ["M9", 197.1, 86.4],
  ["M9", 197.1, 93.6], ["M9", 197.1, 122.4], ["M9", 197.1, 129.6], ["M9", 197.1, 136.8], ["M9", 197.1, 165.6],
  ["M9", 197.1, 172.8], ["M9", 197.1, 180.0], ["M9", 197.1, 208.8], ["M9", 197.1, 216.0], ["M9", 197.1, 223.2],
  ["M9", 240.3, 36.0], ["M9", 240.3, 43.2], ["M9", 240.3, 50.4], ["M9", 240.3, 79.2], ["M9", 240.3, 86.4],
  ["M9", 240.3, 93.6], ["M9", 240.3, 122.4], ["M9", 240.3, 129.6], ["M9", 240.3, 136.8], ["M9", 240.3, 165.6],
  ["M9", 240.3, 172.8], ["M9", 240.3, 180.0], ["M9", 240.3, 208.8], ["M9", 240.3, 216.0], ["M9", 240.3, 223.2],
  ["M9", 283.5, 36.0], ["M9", 283.5, 43.2], ["M9", 283.5, 50.4], ["M9", 283.5, 79.2], ["M9", 283.5, 86.4],
  ["M9", 283.5, 93.6], ["M9", 283.5, 122.4], ["M9", 283.5, 129.6], ["M9", 283.5, 136.8], ["M9", 283.5, 165.6],
  ["M9", 283.5, 172.8], ["M9", 283.5, 180.0], ["M9", 283.5, 208.8], ["M9", 283.5, 216.0], ["M9", 283.5, 223.2],
]
