Release 1.2
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` on a clean checkout of
commit de6b4ff, with an empty home folder, started on 2026-12-26 at 10:29 UTC. It built the shard
and release 1.0's top from the RTL to GDS, release 1.1's ECO on that top, then release 1.2's
metal-only ECO on release 1.1's (the patched RTL synthesized again, the patch in spare kinds, the
ECO stage and the final stage), the shard's abstract and the hand-off views, ran the whole sign-off
of ``nrt_shard``, ``nrt_top``, ``nrt_top_eco1`` and ``nrt_top_eco2`` with the release bars, and the
project's own checks on release 1.2's layouts. It took 72 min 22 s and ended with exit 0. The two
``SIGNOFF PARTIAL`` lines in its log are the parasitics-only runs that ``make handoff`` makes for the
block's Liberty views.

=======================  =============================================================
Item                     Result
=======================  =============================================================
nrt_shard                SIGNOFF PASS: 30 passed; not applicable: frozen, antenna,
                         levels, faults
nrt_top (release 1.0)    SIGNOFF PASS: 31 passed; not applicable: frozen, antenna,
                         faults
nrt_top_eco1             SIGNOFF PASS: 33 passed; not applicable: antenna
nrt_top_eco2             SIGNOFF PASS: 33 passed; not applicable: antenna
committed views          ``rebuilt`` passed for all four (4, 2, 2 and 5 items): the
                         clean build gives the views committed in ``handoff/``,
                         release 1.2's Liberty, and the LEF and pin orders of
                         releases 1.0 and 1.1, which release 1.2 keeps
recorded figures         ``record`` passed for all four (16, 18, 18 and 18 items)
frozen, goals, faults    passed for both ECOs (release 1.2: 10, 10 and 3 items)
lock                     passed for all four
own checks               every one passed on release 1.2 (below)
=======================  =============================================================

The own checks in the same run::

    pass  nrt_shard: 177 of 6522 cells SLVT, 2.71% (at most 32%)  build/shard/orfs/results/asap7/nrt_shard/eco/6_final.def
    pass  nrt_top: 2330 of 11766 cells SLVT, 19.80% (at most 32%)  build/top/orfs/results/asap7/nrt_top/eco2/6_final.def
    pass  block (top and 4 shards): 3038 of 37854 cells SLVT, 8.03% (at most 32%)
    pass  VDD: shard 0.139% + top 1.308% = 1.446% (at most 2.5%)
    pass  VSS: shard 0.128% + top 1.157% = 1.285% (at most 2.5%)
    n/a   nrt_shard: no clock-path slew limit is set (set_max_transition -clock_path) in constraints/nrt_shard.func.sdc constraints/nrt_shard.shift.sdc, so there is nothing to measure
    n/a   nrt_top: no clock-path slew limit is set (set_max_transition -clock_path) in constraints/nrt_top.func.sdc constraints/nrt_top.shift.sdc, so there is nothing to measure
    pass  func slow: setup 4.9 ps, hold 39.7 ps, 13487 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (229 outputs that drive nothing have no wire)
    pass  func fast: setup 140.2 ps, hold 11.5 ps, 13487 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (229 outputs that drive nothing have no wire)
    pass  shift slow: setup 121.2 ps, hold 34.1 ps, 13510 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (229 outputs that drive nothing have no wire)
    pass  shift fast: setup 498.2 ps, hold 11.5 ps, 13510 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (229 outputs that drive nothing have no wire)
    XCHECK PASS
    XCHECK PASS
    pass  all 604 scan flops of nrt_shard are on exactly one chain
    SCAN PASS: 1116 bits checked
    pass  31 spare flops, none on a chain
    pass  all 1619 scan flops of nrt_top are on exactly one chain
    SCAN PASS: 7002 bits checked
    ARCS PASS: every port arc of the Liberty models lies within 3 ps of flat timing
    PIN ORDER PASS: 580 pipe pins of handoff/nrt_top_pin_order.csv on their planned edges, in the planned order
    pass  nrt_top.lef equals release 1.0's
    pass  nrt_top_pin_order.csv equals release 1.0's
    SDC CHECK PASS: 4 hand-off SDCs read without a warning, every port group's setup and hold slack at SS and FF within its bound of sign-off's
    Changed layers: M1 drawing 19/0 (240 shapes), M2 drawing 20/0 (1432 shapes), V1 drawing 21/0 (240 shapes), V2 drawing 25/0 (810 shapes), M3 drawing 30/0 (1874 shapes), V3 drawing 35/0 (602 shapes), M4 drawing 40/0 (878 shapes), V4 drawing 45/0 (76 shapes), M5 drawing 50/0 (184 shapes), V5 drawing 55/0 (50 shapes), M6 drawing 60/0 (76 shapes), V6 drawing 65/0 (8 shapes), M7 drawing 70/0 (12 shapes)
    MASK LAYERS PASS

The ECO's final DEF equals, byte for byte, the one that release 1.2's run 1 signed off in the
working tree (sha256 b8bd5c91...), and the figures of all four levels equal those recorded in
``runs/signoff.csv`` at commit 50ffbe6. The ECO's verdict lines follow.

Release 1.2's ECO::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      5 of 5 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 23 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  grid         7 of 7 items passed, 40 s
    PASS  parasitics   3 of 3 items passed, 42 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  electrical   13 of 13 items passed, 43 s
    PASS  slack        36 of 36 items passed, 43 s
    PASS  corners      11 of 11 items passed, 47 s
    PASS  crossings    6 of 6 items passed, 57 s
    PASS  frozen       10 of 10 items passed, 60 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  constrained  19 of 19 items passed, 77 s
    PASS  clocks       16 of 16 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  macros       11 of 11 items passed, 77 s
    PASS  exceptions   3 of 3 items passed, 77 s
    PASS  sdc          21 of 21 items passed, 79 s
    PASS  rtl          7 of 7 items passed, 219 s
    PASS  lvs          7 of 7 items passed, 296 s
    PASS  power        4 of 4 items passed, 592 s
    PASS  coverage     3 of 3 items passed, 602 s
    PASS  bench        16 of 16 items passed, 603 s
    PASS  routing      6 of 6 items passed, 739 s
    PASS  ir           2 of 2 items passed, 741 s
    PASS  gatesim      24 of 24 items passed, 773 s
    PASS  mutants      2 of 2 items passed, 962 s
    PASS  drc          3 of 3 items passed, 1253 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       3 of 3 items passed, 204 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nrt_top_eco2: 33 passed; not applicable: antenna
