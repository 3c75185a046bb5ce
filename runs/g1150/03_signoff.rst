Grade sign-off, run 1 of each level
===================================

The grade's whole sign-off runs of 2026-12-26, with ``--record``, on the layouts of the shard's
only build and the top's run 5 (``02_layout.rst``):
``signoff run signoff/nrt_shard_1150.toml -j 4 --record`` and, once it had passed,
``signoff run signoff/nrt_top_1150.toml -j 6 --record``. Both gave SIGNOFF PASS. The top's first
attempt had been started while the shard's run was still going: its ``power`` and ``ir`` found no
shard report (``error run: macro.report: there is no file build/signoff/nrt_shard_1150/report.json``),
since a run empties its folder first, so it was stopped and run again. The shard's run was made
before its configuration listed its hand-off views, so its ``rebuilt`` is not applicable here; the
top's run held its five views.

================================  ================  ================  ================
Figure                            Shard             Top               Release 1.2
================================  ================  ================  ================
setup, func SS (ps)               +42.6             +19.7             +62.4, +12.6
hold, func FF (ps)                +21.7             +14.6             +20.5, +10.3
setup, shift SS (ps)              +3,240.5          +143.9            +3,269.9, +137.8
lookup rate (G/s)                 1.1494            1.1494            1.0604
latency (cycles)                  11                11                11
mutants, all / control            26/30, 18/20      29/30, 19/20      26/30, 18/20; 29/30, 19/20
coverage, lines and branches      100%, 100%        100%, 100%        100%, 100%
IR drop VDD, VSS                  0.133%, 0.136%    1.418%, 1.253%    0.139%, 0.128%; 1.308%, 1.157%
power (mW)                        52.77             235.12            48.68; 217.0
synthesized, placed cells         2,897, 6,967      5,306, 12,273     2,915, 6,522; 5,158, 11,766
utilization                       52.9% routed                        52.8% routed
================================  ================  ================  ================

Flat timing by class and instance at SS and FF in both modes, release 1.2's layouts at 870 ps beside
the grade's, is in ``03_signoff_classes.rst`` (``scripts/compare_classes.py`` on the two runs' class
tables). The home answers from ``u_shard0`` went from -54.5 to +80.4 ps, the pipe inputs from -18.6
to +29.9 ps, and the thinnest class is now the pipe outputs at +20.3 ps.

Shard::

    signoff 1.6d: nrt_shard_1150 (block, asap7); logs in /var/cache/nrt/build/signoff/nrt_shard_1150
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 10 s
    PASS  grid         7 of 7 items passed, 19 s
    PASS  size         2 of 2 items passed, 22 s
    PASS  structure    6 of 6 items passed, 23 s
    PASS  design       14 of 14 items passed, 27 s
    PASS  lvs          7 of 7 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 59 s
    PASS  crossings    2 of 2 items passed, 67 s
    PASS  routing      6 of 6 items passed, 848 s
    PASS  macros       7 of 7 items passed, 875 s
    PASS  parasitics   3 of 3 items passed, 891 s
    PASS  slack        36 of 36 items passed, 891 s
    PASS  electrical   13 of 13 items passed, 891 s
    PASS  corners      11 of 11 items passed, 891 s
    PASS  power        3 of 3 items passed, 893 s
    PASS  bench        15 of 15 items passed, 1275 s
    PASS  coverage     3 of 3 items passed, 1303 s
    PASS  clocks       10 of 10 items passed, 1311 s
    PASS  constrained  19 of 19 items passed, 1311 s
    PASS  exceptions   3 of 3 items passed, 1311 s
    PASS  sdc          20 of 20 items passed, 1312 s
    PASS  rtl          6 of 6 items passed, 1335 s
    PASS  ir           2 of 2 items passed, 1386 s
    PASS  gatesim      24 of 24 items passed, 1467 s
    PASS  drc          3 of 3 items passed, 1487 s
    PASS  mutants      2 of 2 items passed, 1517 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_lookup_rate_gps=1.1494 bench_latency_cycles=11 synth_cells=2897 die_area_um2=22992 core_area_um2=22992 cell_area_um2=828 wire_length_um=1.5905e+05 power_mw=52.769 period_ns=0.87 setup_slack_ns=0.042623 hold_slack_ns=0.021
    SIGNOFF PASS nrt_shard_1150: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Top::

    signoff 1.6d: nrt_top_1150 (block, asap7); logs in /var/cache/nrt/build/signoff/nrt_top_1150
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 3 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 31 s
    PASS  design       14 of 14 items passed, 36 s
    PASS  equiv        6 of 6 items passed, 45 s
    PASS  placement    4 of 4 items passed, 56 s
    PASS  crossings    6 of 6 items passed, 68 s
    PASS  grid         7 of 7 items passed, 71 s
    PASS  parasitics   3 of 3 items passed, 144 s
    PASS  electrical   13 of 13 items passed, 163 s
    PASS  slack        36 of 36 items passed, 172 s
    PASS  corners      11 of 11 items passed, 172 s
    PASS  lvs          7 of 7 items passed, 324 s
    PASS  rtl          7 of 7 items passed, 579 s
    PASS  coverage     3 of 3 items passed, 689 s
    PASS  clocks       16 of 16 items passed, 728 s
    PASS  constrained  19 of 19 items passed, 728 s
    PASS  exceptions   3 of 3 items passed, 728 s
    PASS  sdc          21 of 21 items passed, 729 s
    PASS  macros       11 of 11 items passed, 730 s
    PASS  routing      6 of 6 items passed, 755 s
    PASS  bench        16 of 16 items passed, 767 s
    PASS  power        4 of 4 items passed, 781 s
    PASS  gatesim      24 of 24 items passed, 980 s
    PASS  ir           2 of 2 items passed, 991 s
    PASS  mutants      2 of 2 items passed, 1356 s
    PASS  drc          3 of 3 items passed, 1823 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  faults       3 of 3 items passed, 412 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_lookup_rate_gps=1.1494 bench_latency_cycles=11 synth_cells=5306 die_area_um2=1.1929e+05 core_area_um2=1.1929e+05 cell_area_um2=1567.3 wire_length_um=2.903e+05 power_mw=235.12 period_ns=0.87 setup_slack_ns=0.019706 hold_sl
    SIGNOFF PASS nrt_top_1150: 31 passed; not applicable: frozen, antenna, record

The own checks on the same layouts and runs, ``make own-checks-1150`` (the hand-off views built by
``make handoff-1150`` first)::

    pass  nrt_shard: 577 of 6967 cells SLVT, 8.28% (at most 32%)  /work/main/build/g1150/shard/orfs/results/asap7/nrt_shard/eco/6_final.def
    pass  nrt_top: 2206 of 12273 cells SLVT, 17.97% (at most 32%)  /work/main/build/g1150/top/orfs/results/asap7/nrt_top/base/6_final.def
    pass  block (top and 4 shards): 4514 of 40141 cells SLVT, 11.25% (at most 32%)
    pass  VDD: shard 0.133% + top 1.418% = 1.550% (at most 2.5%)
    pass  VSS: shard 0.136% + top 1.253% = 1.389% (at most 2.5%)
    n/a   nrt_shard: no clock-path slew limit is set (set_max_transition -clock_path) in constraints/nrt_shard_1150.func.sdc constraints/nrt_shard.shift.sdc, so there is nothing to measure
    n/a   nrt_top: no clock-path slew limit is set (set_max_transition -clock_path) in constraints/nrt_top_1150.func.sdc constraints/nrt_top_1150.shift.sdc, so there is nothing to measure
    pass  func slow: setup 20.3 ps, hold 38.1 ps, 13473 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (226 outputs that drive nothing have no wire)
    pass  func fast: setup 130.4 ps, hold 14.6 ps, 13473 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (226 outputs that drive nothing have no wire)
    pass  shift slow: setup 137.1 ps, hold 38.1 ps, 13481 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (226 outputs that drive nothing have no wire)
    pass  shift fast: setup 454.9 ps, hold 14.6 ps, 13481 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (226 outputs that drive nothing have no wire)
    XCHECK PASS
    XCHECK PASS
    pass  all 604 scan flops of nrt_shard are on exactly one chain
    SCAN chain 0: 302 flops, shifted through
    SCAN chain 1: 302 flops, shifted through
    SCAN PASS: 1116 bits checked
    pass  32 spare flops, none on a chain
    pass  all 1619 scan flops of nrt_top are on exactly one chain
    SCAN chain 0: 495 flops, shifted through, inverted
    SCAN chain 1: 494 flops, shifted through
    SCAN chain 2: 493 flops, shifted through, inverted
    SCAN chain 3: 493 flops, shifted through, inverted
    SCAN chain 4: 493 flops, shifted through, inverted
    SCAN chain 5: 494 flops, shifted through
    SCAN chain 6: 493 flops, shifted through, inverted
    SCAN chain 7: 493 flops, shifted through, inverted
    SCAN chain 8: 87 flops, shifted through, inverted
    SCAN PASS: 6759 bits checked
    pass  chains 0-7: 493 to 495 flops (chain 2 to chain 0), 0.41% apart, limit 1%
    ARCS PASS: every port arc of the Liberty models lies within 3 ps of flat timing
    PIN ORDER PASS: 580 pipe pins of handoff/1150/nrt_top_pin_order.csv on their planned edges, in the planned order
    pass  nrt_top.lef equals release 1.0's
    pass  nrt_top_pin_order.csv equals release 1.0's
    SDC CHECK PASS: 4 hand-off SDCs read without a warning, every port group's setup and hold slack at SS and FF within its bound of sign-off's
    floorplan nrt_top: 14 passed, 0 failed
    floorplan nrt_shard: 12 passed, 0 failed
