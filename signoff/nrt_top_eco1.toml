include = "signoff/nrt_top_eco1.limits.toml"
design = "designs/nrt_top_eco1.json"

# Release 1.1: release 1.0's routed top with the interface error capture added by an ECO
# (flow/nrt_top_eco1/eco.tcl). The shard partition is release 1.0's.
patience = 2

[vars]
shard_views = "build/shard/abstract"
shard_lef = "build/top/shard_lef/nrt_shard.lef"

# files.synth is the patched RTL synthesized again, which equiv compares with the layout.
[files]
synth = "build/eco1/synth/nrt_top.v"
def = "build/top/orfs/results/asap7/nrt_top/eco1/6_final.def"
gds = "build/top/orfs/results/asap7/nrt_top/eco1/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/nrt_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nrt_top.shift.sdc"]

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

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "nrt_shard"
lef = "$shard_lef"
gds = "build/shard/orfs/results/asap7/nrt_shard/eco/6_final.gds"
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

# Release 1.1's hand-off LEF and pin orders, built by make handoff-1.1. handoff/ holds the views of the
# current release, 1.2, whose LEF and pin orders equal release 1.1's since no pin moved; its Liberty
# views are held by release 1.2's configuration.
[[rebuilt]]
committed = "handoff/nrt_top.lef"
built = "build/handoff_1.1/nrt_top.lef"

[[rebuilt]]
committed = "handoff/nrt_top_pin_order.csv"
built = "build/handoff_1.1/nrt_top_pin_order.csv"

# Faults of the new logic, each planted in the RTL patch: the bench must fail on every one. Sign-off's
# mutants drew none of their 50 in the capture logic.
[[fault]]
patch = "tests/faults/eco1_clear_wins.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_every_failure.patch"
build = "make eco1-src"
fails = "bench"

[[fault]]
patch = "tests/faults/eco1_pipe_offset.patch"
build = "make eco1-src"
fails = "bench"

# The ECO starts from release 1.0's routed top and keeps its ports, pins, pin order, outline and the
# place of every cell that it does not change. The exceptions are the gates of the read data register's
# old cones that the change leaves without a load, which the ECO removes (written by make frozen-eco1
# from the patch).
[frozen]
start = "build/top/orfs/results/asap7/nrt_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.1 is a functional ECO on the released top: no pin moves, cells outside the change stay where they are, and the gates of the replaced read-back cones are removed"
except = [
  "_07809_", "_07813_", "_07822_", "_07825_", "_07828_", "_07829_", "_07830_", "_07890_", "_07892_",
  "_07896_", "_07897_", "_07898_", "_07899_", "_07903_", "_07904_", "_07905_", "_07906_", "_07907_",
  "_07908_", "_07909_", "_07910_", "_07912_", "_07913_", "_07914_", "_07915_", "_07916_", "_07917_",
  "_07918_", "_07919_", "_07920_", "_07922_", "_07923_", "_07924_", "_07925_", "_07926_", "_07927_",
  "_07928_", "_07930_", "_07931_", "_07932_", "_07933_", "_07934_", "_07935_", "_07936_", "_07937_",
  "_07939_", "_07940_", "_07941_", "_07942_", "_07943_", "_07944_", "_07945_", "_07947_", "_07948_",
  "_07949_", "_07950_", "_07951_", "_07952_", "_07953_", "_07955_", "_07957_", "_07958_", "_07959_",
  "_07960_", "_07961_", "_07962_", "_07964_", "_07965_", "_07966_", "_07967_", "_07968_", "_07969_",
  "_07970_", "_07972_", "_07973_", "_07974_", "_07975_", "_07976_", "_07977_", "_07978_", "_07980_",
  "_07981_", "_07982_", "_08034_", "_08035_", "_08036_", "_08037_", "_08038_", "_08040_", "_08041_",
  "_08042_", "_08043_", "_08207_", "_08228_", "_08229_", "load_slew4188", "load_slew4238", "load_slew4239",
  "load_slew4240", "load_slew4241", "load_slew4242", "load_slew4243", "load_slew4244", "load_slew4245",
  "load_slew4246", "load_slew4252", "load_slew4253", "load_slew4413", "load_slew4414", "load_slew4415",
  "load_slew4416", "load_slew4683", "load_slew4684", "load_slew4744",
]

# Size of the change. The patch adds 33 registers and about 150 gates (the new cones, cut where the
# routed top already has the signal), and 136 spare cells: 318 in this layout, bounded at 350 so that
# repair may add a few hold buffers. The ECO removes 114 gates of the old cones, bounded at 130. No
# unchanged cell moves. The router takes up again the 585 nets that the ECO touches (new cells, spares,
# moved pins, clock and scan enable leaves, the chain link) and about 100 of their neighbours: 685 in
# this layout, bounded at 800.
[[goal]]
figure = "cells_added"
max = 350

[[goal]]
figure = "cells_removed"
max = 130

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 800

# Bumps, generated by flow/nrt_top/power_sources.tcl from the layout (make power-sources-top): each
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
