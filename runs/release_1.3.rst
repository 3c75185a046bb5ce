Release 1.3
===========

Release 1.3 is the 1.15 GHz speed grade of release 1.2, signed off beside the 1.06 GHz block. Its
release was checked in two runs on clean checkouts with an empty home folder.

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

Together the two runs cover all six configurations from clean checkouts: the 1.06 GHz block's four
in run 1 and the grade's two in run 2, each with its own checks. One ``make signoff
SIGNOFF_FLAGS=--release`` over all six from one clean checkout has not been made since the two
fixes.
