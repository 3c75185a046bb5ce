Release 1.1
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on a clean checkout of
commit ab09eb7, with an empty home folder, started on 2026-12-26 at 05:46 UTC. It built the shard
and release 1.0's top from the RTL to GDS, as for release 1.0, then release 1.1's ECO on that top
(the patched RTL synthesized again, the functional patch, the ECO stage and the final stage), the
shard's abstract and the hand-off views of both releases, ran the whole sign-off of ``nrt_shard``,
``nrt_top`` and ``nrt_top_eco1`` with the release bars, and the project's own checks on release
1.1's layouts. It took 53 min 14 s and ended with exit 0.

=======================  =============================================================
Item                     Result
=======================  =============================================================
nrt_shard                SIGNOFF PASS: 30 passed; not applicable: frozen, antenna,
                         levels, faults
nrt_top (release 1.0)    SIGNOFF PASS: 31 passed; not applicable: frozen, antenna,
                         faults
nrt_top_eco1             SIGNOFF PASS: 33 passed; not applicable: antenna
committed views          ``rebuilt`` passed for all three (4, 2 and 5 items): the clean
                         build gives the views committed in ``handoff/``, release
                         1.1's Liberty, and release 1.0's LEF and pin orders, which
                         release 1.1 keeps
recorded figures         ``record`` passed for all three (16, 18 and 18 items)
frozen, goals, faults    passed for the ECO (6, 9 and 3 items)
lock                     passed for all three
own checks               every one passed on release 1.1 (below)
=======================  =============================================================

The own checks in the same run::

    pass  nrt_shard: 177 of 6522 cells SLVT, 2.71% (at most 32%)
    pass  nrt_top: 2330 of 11766 cells SLVT, 19.80% (at most 32%)
    pass  block (top and 4 shards): 3038 of 37854 cells SLVT, 8.03% (at most 32%)
    pass  VDD: shard 0.139% + top 1.308% = 1.446% (at most 2.5%)
    pass  VSS: shard 0.128% + top 1.157% = 1.285% (at most 2.5%)
    n/a   nrt_shard, nrt_top: no clock-path slew limit is set, so there is nothing to measure
    pass  func slow: setup 4.9 ps, hold 39.7 ps, 13486 endpoints, 4 shards, 0 loaded drivers without parasitics
    pass  func fast: setup 140.2 ps, hold 11.5 ps, 13486 endpoints, 4 shards, 0 loaded drivers without parasitics
    pass  shift slow: setup 150.3 ps, hold 34.2 ps, 13508 endpoints, 4 shards, 0 loaded drivers without parasitics
    pass  shift fast: setup 515.9 ps, hold 11.5 ps, 13508 endpoints, 4 shards, 0 loaded drivers without parasitics
    XCHECK PASS (RTL, and the routed netlists: 2114 core cycles and 401 management cycles, 0 unknown)
    SCAN PASS: 1116 bits checked (shard), 32 spare flops on no chain, SCAN PASS: 7002 bits checked (top)
    ARCS PASS: every port arc of the Liberty models lies within 3 ps of flat timing
    PIN ORDER PASS: 580 pipe pins on their planned edges, in the planned order
    pass  nrt_top.lef equals release 1.0's
    pass  nrt_top_pin_order.csv equals release 1.0's
    SDC CHECK PASS: 4 hand-off SDCs read without a warning, every port group within 1 ps of sign-off

The ECO's final DEF equals, byte for byte, the one that the ECO's run 1 signed off in the working
tree, and the figures of all three levels equal those recorded in ``runs/signoff.csv`` at commit
ed67217. A first release run on commit ed67217 passed all three sign-offs but stopped in the own
checks, at the four-state run on the netlists, whose cell models were not built first in a clean
tree (fixed in ab09eb7). The ECO's verdict lines follow.

ECO::

    PASS  lock         3 of 3 items passed, 2 s
    PASS  rebuilt      5 of 5 items passed, 3 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  parasitics   3 of 3 items passed, 58 s
    PASS  electrical   13 of 13 items passed, 61 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  slack        36 of 36 items passed, 63 s
    PASS  corners      11 of 11 items passed, 70 s
    PASS  crossings    6 of 6 items passed, 71 s
    PASS  frozen       6 of 6 items passed, 82 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  clocks       16 of 16 items passed, 119 s
    PASS  constrained  19 of 19 items passed, 120 s
    PASS  exceptions   3 of 3 items passed, 120 s
    PASS  macros       11 of 11 items passed, 200 s
    PASS  sdc          21 of 21 items passed, 216 s
    PASS  routing      6 of 6 items passed, 291 s
    PASS  coverage     3 of 3 items passed, 312 s
    PASS  bench        16 of 16 items passed, 313 s
    PASS  rtl          7 of 7 items passed, 324 s
    PASS  power        4 of 4 items passed, 362 s
    PASS  lvs          7 of 7 items passed, 425 s
    PASS  gatesim      24 of 24 items passed, 513 s
    PASS  ir           2 of 2 items passed, 520 s
    PASS  mutants      2 of 2 items passed, 589 s
    PASS  drc          3 of 3 items passed, 1068 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       3 of 3 items passed, 123 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS nrt_top_eco1: 33 passed; not applicable: antenna
