4K derivative from a clean checkout
===================================

``make signoff-4k SIGNOFF_JOBS=10`` ran on a clean checkout of commit 7e1a1eb (``git clone`` of main,
then ``env -i HOME=$(mktemp -d) PATH=... LC_ALL=C.UTF-8 TMPDIR=/tmp``), started on 2026-12-27 at 03:36
UTC. It built the derivative's shard and top from release 1.2's sources at 1,024 entries to GDS with
every abstract and hand-off view, ran both whole sign-offs and every own check on the derivative
(``make own-checks-4k``), and ended with exit 0 after 51 min 44 s. It ran without ``--release``,
whose bars admit no open check.

==================  =============================================================  ==================
Configuration       Verdict                                                        rebuilt, record
==================  =============================================================  ==================
``nrt_shard_4k``    SIGNOFF OPEN: 26 passed; open: bench, coverage, mutants,       pass (4), (16)
                    gatesim; n/a: frozen, antenna, levels, faults
``nrt_top_4k``      SIGNOFF OPEN: 27 passed, faults 5 of 5; open: bench,           pass (5), (18)
                    coverage, mutants, gatesim, levels; n/a: frozen, antenna
==================  =============================================================  ==================

Every open item is a row of ``signoff/pending``, all on ``test=hotspot`` (``02_signoff.rst``). The
final DEFs equal those signed off in the working tree by sha256 (shard 40902d28..., top
ff80ea7e...), and so do the committed views, which ``rebuilt`` held. The own checks, all passing::

    pass  block (top and 4 shards): 1908 of 37797 cells SLVT, 5.05% (at most 32%)
    pass  VDD: shard 0.313% + top 0.957% = 1.270% (at most 2.5%)
    pass  VSS: shard 0.234% + top 0.911% = 1.144% (at most 2.5%)
    pass  func slow: setup 22.7 ps, hold 41.7 ps, 11325 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (278 outputs that drive nothing have no wire)
    pass  func fast: setup 154.1 ps, hold 15.4 ps, 11325 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (278 outputs that drive nothing have no wire)
    pass  shift slow: setup 148.5 ps, hold 36.8 ps, 11317 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (278 outputs that drive nothing have no wire)
    pass  shift fast: setup 487.6 ps, hold 14.7 ps, 11317 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (278 outputs that drive nothing have no wire)
    XCHECK PASS
    XCHECK PASS
    SCAN PASS: 1116 bits checked
    SCAN PASS: 6759 bits checked
    pass  chains 0-7: 493 to 495 flops (chain 7 to chain 0), 0.41% apart, limit 1%
    ARCS PASS: every port arc of the Liberty models lies within 3 ps of flat timing
    PIN ORDER PASS: 580 pipe pins of handoff/4k/nrt_top_pin_order.csv on their planned edges, in the planned order
    pass  nrt_top_pin_order.csv: 581 lines, pins, edges, order and layers as in release 1.0
    pin_order_release: fails as it must: FAIL  nrt_top_pin_order.csv: pins, edges, order or layers differ from release 1.0's
    SDC CHECK PASS: 4 hand-off SDCs read without a warning, every port group's setup and hold slack at SS and FF within its bound of sign-off's
    floorplan nrt_top: 14 passed, 0 failed
    floorplan nrt_shard: 12 passed, 0 failed

The 1.06 GHz block and the 1.15 GHz grade were not signed off again in this run. Their layouts were
rebuilt on another clean checkout: at commit 365a743 the six final DEFs of release 1.3's release run
came out byte for byte (035cd598, 7cd283ad, d157b3b4, b8bd5c91, faf6f78b, 3bb86022), and at commit
7e1a1eb, whose spare script the two tops read at placement, both tops placed to the same databases,
so no later stage ran again.
