Release 1.4
===========

Release 1.4 is the 4K derivative of release 1.2 (1,024 entries per shard, ``nrt_shard_4k`` and
``nrt_top_4k``), signed off beside the 1.06 GHz block (releases 1.0 to 1.2) and the 1.15 GHz grade
(release 1.3). Its release run is one ``make signoff`` over all eight configurations from a clean
checkout with an empty home folder.

The run
-------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7`` on a clean checkout of commit 6cea2d1
(``git clone`` of main, then ``env -i HOME=$(mktemp -d) PATH=... LC_ALL=C.UTF-8 TMPDIR=/tmp``),
started on 2026-12-27 at 06:49 UTC. ``make signoff`` ran the derivative's part (``make
signoff-4k``) beside the rest, each make in turn at the flow's pinned thread count. From the RTL to
GDS it built the shard, release 1.0's top, the ECOs of releases 1.1 and 1.2, the grade's shard and
top, and the derivative's shard and top, with every abstract and hand-off view that the sign-offs
hold; it ran the eight whole sign-offs with the release bars and every own check on release 1.2's
block (``make own-checks``), on the grade (``make own-checks-1150``) and on the derivative (``make
own-checks-4k``). It took 193 min 52 s and ended with exit 0::

   make signoff: the 1.06 GHz block and the 1.15 GHz grade ended with 0, the 4K derivative with 0

The derivative's part ended about 70 minutes in; the rest of the time is the 1.06 GHz block's and the
grade's parts in turn. The six ``SIGNOFF PARTIAL`` lines in the log are the parasitics-only runs that
the hand-off targets make for the blocks' Liberty views, one a level of release 1.2, the grade and
the derivative.

==================  ===================================================  =================  ===============
Configuration       Verdict (release bars)                               Setup / hold (ps)  rebuilt, record
==================  ===================================================  =================  ===============
nrt_shard           SIGNOFF PASS: 30 passed; n/a: frozen, antenna,       +62.4 / +20.5      pass (4), (16)
                    levels, faults
nrt_top             SIGNOFF PASS: 31 passed; n/a: frozen, antenna,       +13.2 / +9.7       pass (2), (18)
                    faults
nrt_top_eco1        SIGNOFF PASS: 33 passed; n/a: antenna                +12.5 / +10.3      pass (2), (18)
nrt_top_eco2        SIGNOFF PASS: 33 passed; n/a: antenna                +12.6 / +10.3      pass (5), (18)
nrt_shard_1150      SIGNOFF PASS: 30 passed; n/a: frozen, antenna,       +42.6 / +21.7      pass (4), (16)
                    levels, faults
nrt_top_1150        SIGNOFF PASS: 32 passed; n/a: frozen, antenna        +19.7 / +14.6      pass (7), (18)
nrt_shard_4k        SIGNOFF PASS: 30 passed; n/a: frozen, antenna,       +41.0 / +22.3      pass (4), (16)
                    levels, faults
nrt_top_4k          SIGNOFF PASS: 32 passed; n/a: frozen, antenna        +33.1 / +9.4       pass (5), (18)
==================  ===================================================  =================  ===============

``lock`` and ``goals`` passed for all eight. ``faults`` caught all three faults in each of
``nrt_top_eco1``, ``nrt_top_eco2`` and ``nrt_top_1150``, and all five in ``nrt_top_4k``. ``record``
held each configuration's figures to its recorded rows in ``runs/signoff.csv`` (the derivative's:
whole sign-off runs 4 and 5, ``g4k/04_signoff.rst``). The derivative's bench, gate simulation,
coverage and mutants ran on release 1.2's testbench with the derivative's correction, and gave the
figures of runs 4 and 5: twelve runs at each level, gate simulation 24 of 24, lines and branches in
full, mutants 26 of 30 and 18 of 20 in the shard and 29 of 30 and 19 of 20 at the top.

The eight final DEFs equal those signed off in the working tree by sha256: base shard 035cd598...,
top 7cd283ad..., eco1 d157b3b4..., eco2 b8bd5c91..., grade shard faf6f78b..., grade top 3bb86022...,
derivative shard 40902d28..., derivative top ff80ea7e....

Own checks
----------

Every own check passed on the three blocks. The two ``n/a`` lines of each say that the constraints
set no clock-path slew limit, so that check has nothing to measure. Against the README's figures:

==========================  ===============================  ===============================  ===============================
Own check                   release 1.2                      1.15 GHz grade                   4K derivative
==========================  ===============================  ===============================  ===============================
SLVT share of the block     8.03%                            11.25%                           5.05%
summed IR drop, VDD / VSS   1.446% / 1.285%                  1.550% / 1.389%                  1.270% / 1.144%
flat func setup / hold      +4.9 / +11.5 ps                  +20.3 / +14.6 ps                 +22.7 / +15.4 ps
flat shift setup / hold     +121.2 / +11.5 ps                +137.1 / +14.6 ps                +148.5 / +14.7 ps
scan shift                  1,116 and 7,002 bits             1,116 and 6,759 bits             1,116 and 6,759 bits
chains 0 to 7               489 to 522, no balance check     493 to 495 flops                 493 to 495 flops
==========================  ===============================  ===============================  ===============================

Each equals the README's figure for its block. Release 1.2's block::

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
    XCHECK 2114 core cycles and 401 management cycles watched, 1541 responses, 20 acknowledges, 0 unknown
    XCHECK PASS
    XCHECK 2114 core cycles and 401 management cycles watched, 1541 responses, 20 acknowledges, 0 unknown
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
    MASK LAYERS PASS

The 1.15 GHz grade::

    pass  nrt_shard: 577 of 6967 cells SLVT, 8.28% (at most 32%)  build/g1150/shard/orfs/results/asap7/nrt_shard/eco/6_final.def
    pass  nrt_top: 2206 of 12273 cells SLVT, 17.97% (at most 32%)  build/g1150/top/orfs/results/asap7/nrt_top/base/6_final.def
    pass  block (top and 4 shards): 4514 of 40141 cells SLVT, 11.25% (at most 32%)
    pass  VDD: shard 0.133% + top 1.418% = 1.550% (at most 2.5%)
    pass  VSS: shard 0.136% + top 1.253% = 1.389% (at most 2.5%)
    n/a   nrt_shard: no clock-path slew limit is set (set_max_transition -clock_path) in constraints/nrt_shard_1150.func.sdc constraints/nrt_shard.shift.sdc, so there is nothing to measure
    n/a   nrt_top: no clock-path slew limit is set (set_max_transition -clock_path) in constraints/nrt_top_1150.func.sdc constraints/nrt_top_1150.shift.sdc, so there is nothing to measure
    pass  func slow: setup 20.3 ps, hold 38.1 ps, 13473 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (226 outputs that drive nothing have no wire)
    pass  func fast: setup 130.4 ps, hold 14.6 ps, 13473 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (226 outputs that drive nothing have no wire)
    pass  shift slow: setup 137.1 ps, hold 38.1 ps, 13481 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (226 outputs that drive nothing have no wire)
    pass  shift fast: setup 454.9 ps, hold 14.6 ps, 13481 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (226 outputs that drive nothing have no wire)
    XCHECK 2114 core cycles and 401 management cycles watched, 1541 responses, 20 acknowledges, 0 unknown
    XCHECK PASS
    XCHECK 2114 core cycles and 401 management cycles watched, 1541 responses, 20 acknowledges, 0 unknown
    XCHECK PASS
    pass  all 604 scan flops of nrt_shard are on exactly one chain
    SCAN PASS: 1116 bits checked
    pass  32 spare flops, none on a chain
    pass  all 1619 scan flops of nrt_top are on exactly one chain
    SCAN PASS: 6759 bits checked
    pass  chains 0-7: 493 to 495 flops (chain 2 to chain 0), 0.41% apart, limit 1%
    ARCS PASS: every port arc of the Liberty models lies within 3 ps of flat timing
    PIN ORDER PASS: 580 pipe pins of handoff/1150/nrt_top_pin_order.csv on their planned edges, in the planned order
    pass  nrt_top.lef equals release 1.0's
    pass  nrt_top_pin_order.csv equals release 1.0's
    SDC CHECK PASS: 4 hand-off SDCs read without a warning, every port group's setup and hold slack at SS and FF within its bound of sign-off's
    floorplan nrt_top: 14 passed, 0 failed
    floorplan nrt_shard: 12 passed, 0 failed

The 4K derivative::

    pass  nrt_shard: 57 of 5794 cells SLVT, 0.98% (at most 32%)  build/g4k/shard/orfs/results/asap7/nrt_shard/eco/6_final.def
    pass  nrt_top: 1680 of 14621 cells SLVT, 11.49% (at most 32%)  build/g4k/top/orfs/results/asap7/nrt_top/base/6_final.def
    pass  block (top and 4 shards): 1908 of 37797 cells SLVT, 5.05% (at most 32%)
    pass  VDD: shard 0.313% + top 0.957% = 1.270% (at most 2.5%)
    pass  VSS: shard 0.234% + top 0.911% = 1.144% (at most 2.5%)
    n/a   nrt_shard: no clock-path slew limit is set (set_max_transition -clock_path) in constraints/nrt_shard_4k.func.sdc constraints/nrt_shard.shift.sdc, so there is nothing to measure
    n/a   nrt_top: no clock-path slew limit is set (set_max_transition -clock_path) in constraints/nrt_top.func.sdc constraints/nrt_top.shift.sdc, so there is nothing to measure
    pass  func slow: setup 22.7 ps, hold 41.7 ps, 11325 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (278 outputs that drive nothing have no wire)
    pass  func fast: setup 154.1 ps, hold 15.4 ps, 11325 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (278 outputs that drive nothing have no wire)
    pass  shift slow: setup 148.5 ps, hold 36.8 ps, 11317 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (278 outputs that drive nothing have no wire)
    pass  shift fast: setup 487.6 ps, hold 14.7 ps, 11317 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (278 outputs that drive nothing have no wire)
    XCHECK 2114 core cycles and 401 management cycles watched, 1541 responses, 20 acknowledges, 0 unknown
    XCHECK PASS
    XCHECK 2114 core cycles and 401 management cycles watched, 1541 responses, 20 acknowledges, 0 unknown
    XCHECK PASS
    pass  all 603 scan flops of nrt_shard are on exactly one chain
    SCAN PASS: 1116 bits checked
    pass  32 spare flops, none on a chain
    pass  all 1627 scan flops of nrt_top are on exactly one chain
    SCAN PASS: 6759 bits checked
    pass  chains 0-7: 493 to 495 flops (chain 7 to chain 0), 0.41% apart, limit 1%
    ARCS PASS: every port arc of the Liberty models lies within 3 ps of flat timing
    PIN ORDER PASS: 580 pipe pins of handoff/4k/nrt_top_pin_order.csv on their planned edges, in the planned order
    pass  nrt_top_pin_order.csv: 581 lines, pins, edges, order and layers as in release 1.0
    SDC CHECK PASS: 4 hand-off SDCs read without a warning, every port group's setup and hold slack at SS and FF within its bound of sign-off's
    floorplan nrt_top: 14 passed, 0 failed
    floorplan nrt_shard: 12 passed, 0 failed
