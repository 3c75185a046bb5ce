Release 1.3
===========

Release 1.3 is the 1.15 GHz speed grade of release 1.2, signed off beside the 1.06 GHz block. Its
release was checked in three runs on clean checkouts with an empty home folder. Run 3 is the release
run: one ``make signoff`` over all six configurations. Runs 1 and 2 found the two faults in the
grade's targets that run 3 was made after.

Run 1, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` on a clean checkout of commit
4d44805, started on 2026-12-26 at 15:11 UTC. It rebuilt the shard, release 1.0's top and both ECOs,
gave SIGNOFF PASS for ``nrt_shard`` (30 passed), ``nrt_top`` (31), ``nrt_top_eco1`` (33) and
``nrt_top_eco2`` (33), with ``rebuilt``, ``record`` and ``lock`` passing for all four, and every own
check passed on release 1.2's layouts. Their final DEFs, and the grade's shard's, equal the ones
signed off in the working tree byte for byte (sha256 035cd598..., 7cd283ad..., d157b3b4...,
b8bd5c91... and faf6f78b...). It then failed at the grade: the grade's shard run found neither the
patched sources of its bench nor the hand-off views that its ``rebuilt`` holds::

    ERROR bench        0 of 1 items passed, 0 s
            error run: the design's bench: there is no file build/g1150/eco2/src/rtl/nrt_command_issue.sv
    ERROR rebuilt      0 of 1 items passed, 0 s
            error run: rebuilt.built: there is no file build/g1150/handoff/nrt_shard.lef
    SIGNOFF FAIL nrt_shard_1150 (not signed off): 21 passed; failed: design, bench, coverage, mutants, gatesim, power, ir, rebuilt, record

The lists of views that the grade's sign-off targets named as prerequisites are set in
``scripts/release.mk`` after ``scripts/grade.mk`` is read, so they came out empty; the working tree
had both from earlier runs. Commit 0f7986a gives the prerequisites after the lists. Run 1 took 76
minutes and ended with exit 2.

Run 2, ``make signoff-1150 SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` on a clean checkout of commit
5e683be, started at 16:45 UTC, made the grade's part of ``make signoff`` alone. Its first start, on
0f7986a, stopped at once: building release 1.0's views for the drop-in check, the top's stock
synthesis step read the shard's fast view before anything had made it, which ``make signoff`` had
always made earlier; 5e683be names that view as a prerequisite. Run 2 then built release 1.0's top
for its LEF and pin orders, the grade's shard and top from the RTL to GDS, their views, and ran both
whole sign-offs with the release bars and every own check on the grade. It took 52 min 28 s and
ended without an error.

=======================  =============================================================
Item                     Result
=======================  =============================================================
nrt_shard_1150           SIGNOFF PASS: 30 passed; not applicable: frozen, antenna,
                         levels, faults
nrt_top_1150             SIGNOFF PASS: 32 passed; not applicable: frozen, antenna
committed views          ``rebuilt`` passed for both (4 and 7 items): the clean build
                         gives the views committed in ``handoff/1150/``, and the grade's
                         LEF and pin orders equal those in ``handoff/``
recorded figures         ``record`` passed for both (16 and 18 items), against the rows
                         recorded at commit 4d44805
goals, faults            passed (the top's three faults of release 1.2's logic caught)
lock                     passed for both
own checks               every one passed on the grade (below)
=======================  =============================================================

The grade's final DEFs equal those signed off in the working tree (shard faf6f78b..., top
3bb86022...). The own checks of run 2::

    pass  nrt_shard: 577 of 6967 cells SLVT, 8.28% (at most 32%)  /work/release_check2/build/g1150/shard/orfs/results/asap7/nrt_shard/eco/6_final.def
    pass  nrt_top: 2206 of 12273 cells SLVT, 17.97% (at most 32%)  /work/release_check2/build/g1150/top/orfs/results/asap7/nrt_top/base/6_final.def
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

Run 3, ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10`` on a clean checkout of commit
50371e8 (``git clone`` of main, then ``env -i HOME=$(mktemp -d) PATH=... LC_ALL=C.UTF-8 TMPDIR=/tmp``),
started on 2026-12-26 at 18:13 UTC. It built the shard, release 1.0's top, the ECOs of releases 1.1
and 1.2, the grade's shard and top from the RTL to GDS, every abstract and hand-off view, ran the six
whole sign-offs with the release bars, and every own check on release 1.2's block (``make
own-checks``) and on the grade's (``make own-checks-1150``). It took 135 min 14 s (8,114 s) and ended
with exit 0. The four ``SIGNOFF PARTIAL`` lines in its log are the parasitics-only runs that the
hand-off targets make for the blocks' Liberty views.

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
==================  ===================================================  =================  ===============

``lock`` passed for all six, ``goals`` for all six, and ``faults`` caught all three faults in each of
``nrt_top_eco1``, ``nrt_top_eco2`` and ``nrt_top_1150``. The six final DEFs equal those signed off in
the working tree by sha256 (base shard 035cd598..., top 7cd283ad..., eco1 d157b3b4..., eco2
b8bd5c91..., grade shard faf6f78b..., grade top 3bb86022...). The own checks on release 1.2's block::

    pass  nrt_shard: 177 of 6522 cells SLVT, 2.71% (at most 32%)  /work/release_check/build/shard/orfs/results/asap7/nrt_shard/eco/6_final.def
    pass  nrt_top: 2330 of 11766 cells SLVT, 19.80% (at most 32%)  /work/release_check/build/top/orfs/results/asap7/nrt_top/eco2/6_final.def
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

The own checks on the grade gave the same lines as run 2 above, and the floorplan checks 14 of 14
(top) and 12 of 12 (shard).

Commits after 50371e8 change documents and records, and add ``make retime-1150-943``, a measurement
that no other target runs (``g1150/04_timing_at_943.rst``); none changes what ``make signoff`` builds
or checks.
