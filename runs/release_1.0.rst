Release 1.0
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on a clean checkout of
commit 4277ab2, with an empty home folder, started on 2026-12-26 at 01:26 UTC. It built both levels
from the RTL to GDS (synthesis, layout, the shard's ECO round and the top's ECO with its clock
chains), the shard's abstract and the hand-off views, ran the whole sign-off of the shard and then
the top with the release bars, and the project's own checks. It took 25 min 19 s and ended with
exit 0.

=======================  =============================================================
Item                     Result
=======================  =============================================================
nrt_shard                SIGNOFF PASS: 30 passed; not applicable: frozen, antenna,
                         levels, faults
nrt_top                  SIGNOFF PASS: 31 passed; not applicable: frozen, antenna,
                         faults
committed views          ``rebuilt`` passed at both levels (4 and 5 items): the clean
                         build gives the views committed in ``handoff/``
recorded figures         ``record`` passed at both levels (16 and 18 items)
lock                     passed at both levels
own checks               every one passed (below)
=======================  =============================================================

The own checks in the same run::

    pass  nrt_shard: 177 of 6522 cells SLVT, 2.71% (at most 32%)
    pass  nrt_top: 2331 of 11562 cells SLVT, 20.16% (at most 32%)
    pass  block (top and 4 shards): 3039 of 37650 cells SLVT, 8.07% (at most 32%)
    pass  VDD: shard 0.139% + top 1.308% = 1.446% (at most 2.5%)
    pass  VSS: shard 0.128% + top 1.157% = 1.285% (at most 2.5%)
    n/a   nrt_shard, nrt_top: no clock-path slew limit is set, so there is nothing to measure
    pass  func slow: setup 4.4 ps, hold 39.7 ps, 13388 endpoints, 4 shards, 0 loaded drivers without parasitics
    pass  func fast: setup 140.2 ps, hold 11.6 ps, 13388 endpoints, 4 shards, 0 loaded drivers without parasitics
    pass  shift slow: setup 247.9 ps, hold 34.0 ps, 13442 endpoints, 4 shards, 0 loaded drivers without parasitics
    pass  shift fast: setup 554.9 ps, hold 11.6 ps, 13442 endpoints, 4 shards, 0 loaded drivers without parasitics
    XCHECK PASS (2114 core cycles and 401 management cycles, 0 unknown)
    SCAN PASS: 1116 bits checked (shard), SCAN PASS: 6714 bits checked (top)
    ARCS PASS: every port arc of the Liberty models lies within 3 ps of flat timing
    PIN ORDER PASS: 580 pipe pins on their planned edges, in the planned order

The figures of both levels equal those of shard run 10 and top run 10 in ``runs/signoff.csv``, and
the top's layout equals theirs DEF for DEF. The verdict lines of both levels follow.

Shard::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      4 of 4 items passed, 5 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 12 s
    PASS  grid         7 of 7 items passed, 18 s
    PASS  size         2 of 2 items passed, 24 s
    PASS  macros       7 of 7 items passed, 25 s
    PASS  structure    6 of 6 items passed, 25 s
    PASS  equiv        6 of 6 items passed, 30 s
    PASS  design       14 of 14 items passed, 31 s
    PASS  parasitics   3 of 3 items passed, 34 s
    PASS  electrical   13 of 13 items passed, 34 s
    PASS  slack        36 of 36 items passed, 34 s
    PASS  corners      11 of 11 items passed, 34 s
    PASS  lvs          7 of 7 items passed, 56 s
    PASS  crossings    2 of 2 items passed, 60 s
    PASS  clocks       10 of 10 items passed, 104 s
    PASS  exceptions   3 of 3 items passed, 104 s
    PASS  constrained  19 of 19 items passed, 104 s
    PASS  sdc          20 of 20 items passed, 105 s
    PASS  rtl          6 of 6 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 154 s
    PASS  bench        13 of 13 items passed, 160 s
    PASS  routing      6 of 6 items passed, 171 s
    PASS  gatesim      20 of 20 items passed, 195 s
    PASS  power        3 of 3 items passed, 204 s
    PASS  mutants      2 of 2 items passed, 230 s
    PASS  drc          3 of 3 items passed, 232 s
    PASS  ir           2 of 2 items passed, 290 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_lookup_rate_gps=1.0604 bench_latency_cycles=11 synth_cells=2915 die_area_um2=22992 core_area_um2=22992 cell_area_um2=799.48 wire_length_um=1.5567e+05 power_mw=48.68 period_ns=0.943 setup_slack_ns=0.062368 hold_slack_ns=0.02053 timed_endpoints=6094 exceptions=3 excepted_endpoints=0
    SIGNOFF PASS nrt_shard: 30 passed; not applicable: frozen, antenna, levels, faults

Top::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 21 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  design       14 of 14 items passed, 38 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 45 s
    PASS  crossings    6 of 6 items passed, 46 s
    PASS  parasitics   3 of 3 items passed, 49 s
    PASS  slack        36 of 36 items passed, 49 s
    PASS  electrical   13 of 13 items passed, 49 s
    PASS  corners      11 of 11 items passed, 49 s
    PASS  macros       11 of 11 items passed, 115 s
    PASS  clocks       16 of 16 items passed, 157 s
    PASS  constrained  19 of 19 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 177 s
    PASS  exceptions   3 of 3 items passed, 189 s
    PASS  sdc          21 of 21 items passed, 190 s
    PASS  bench        15 of 15 items passed, 200 s
    PASS  gatesim      22 of 22 items passed, 206 s
    PASS  rtl          7 of 7 items passed, 216 s
    PASS  power        4 of 4 items passed, 230 s
    PASS  routing      6 of 6 items passed, 232 s
    PASS  ir           2 of 2 items passed, 332 s
    PASS  mutants      2 of 2 items passed, 351 s
    PASS  lvs          7 of 7 items passed, 356 s
    PASS  drc          3 of 3 items passed, 936 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_lookup_rate_gps=1.0604 bench_latency_cycles=11 synth_cells=5129 die_area_um2=1.1929e+05 core_area_um2=1.1929e+05 cell_area_um2=1513.8 wire_length_um=2.7986e+05 power_mw=216.95 period_ns=0.943 setup_slack_ns=0.013158 hold_slack_ns=0.009665 timed_endpoints=10616 exceptions=24 excepted_endpoints=1628 max_delays_ns=5.943 die_aspect=1.3824
    SIGNOFF PASS nrt_top: 31 passed; not applicable: frozen, antenna, faults
