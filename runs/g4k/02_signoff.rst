4K derivative sign-off
======================

The final layouts are those of commit 6d6ede3, which placed release 1.1's 128 spares in the strips'
bands (run 5 had lost the four strip groups, 64 spares, because their regions had been renamed by
band). Both levels had their whole sign-off with ``--record`` on 2026-12-27, and ``make NRT_GRADE=4k
own-checks-4k`` ran on the same layouts. Excerpts: ``02_signoff_shard_run3.txt`` and
``02_signoff_top_run4.txt``.

Neither level is signed off. Each ends in SIGNOFF OPEN, and every open check is listed in
``signoff/pending``. The locked testbench's ``test=hotspot`` commands index 0x0466, which is beyond
a 1,024-entry table, and expects the command to be held off rather than refused. ``bench`` and
``gatesim`` are open on that run alone, and ``coverage`` and ``mutants`` are open because they need
every run to pass. At the top, ``levels`` is open because the shard's run is. Every other check
passed:

==================  ======================================  ======================================
Configuration       Passed                                  Open
==================  ======================================  ======================================
``nrt_shard_4k``    25 (run 3)                              bench, coverage, mutants, gatesim
``nrt_top_4k``      26 (run 4), faults 5 of 5               bench, coverage, mutants, gatesim,
                                                            levels
==================  ======================================  ======================================

Two earlier whole runs of the top taught the order of work. Run 2 failed ``placement`` on the
overlapping bands (``01_layout.rst``). Run 3 was started while the shard's run 3 was still in
progress, and its ``power`` and ``ir`` checks found no shard report::

    ERROR power        0 of 1 items passed, 764 s
            error run: macro.report: there is no file build/signoff/nrt_shard_4k/report.json

It was stopped, and run 4 started after the shard's run had ended.

=============================  =====================  =====================  ====================
Figure                         Shard (run 3)          Top (run 4)            Own checks
=============================  =====================  =====================  ====================
setup at SS, func              +41.0 ps               +33.1 ps               flat +22.7 ps
hold, worst corner and mode    +22.3 ps (FF)          +9.4 ps (FF, shift)    flat +14.7 ps
setup, shift                   +3,249.6 ps            +148.6 ps              flat +148.5 ps
registers on port paths        15.8 ps from the mean  28.1 ps from the mean
static drop (VDD, VSS)         0.31%, 0.23%           0.96%, 0.91%           summed 1.27%, 1.14%
power at TT, workload          24.6 mW                121.0 mW (block)
synthesized cells              2,330                  5,246
placed cells                   5,794                  14,621                 block 37,797
SLVT                                                                         shard 0.98%, top
                                                                             11.49%, block 5.05%
utilization                    51.7% routed           73.9%                  shard 50.0% placed
outline                        129.6 x 95.04 um       302.4 x 241.92 um,
                                                      1.25
=============================  =====================  =====================  ====================

The own checks all passed: flat timing in both modes at SS and FF, the four-state reset run on
the RTL at 1,024 entries and on the routed netlists (``XCHECK PASS`` twice), scan shift through
both of the shard's chains (1,116 bits) and all nine of the top's (6,759 bits), with 32 spare flops
on none, chains 0 to 7 at 493 to 495 flops (0.41% apart), the block model within 3 ps of flat
timing, the pin orders on their planned edges and in release 1.0's order (and the swapped copy
failing), the hand-off SDC within its bounds of sign-off, and the floorplan check::

    pass  utilization: 50.0% of 12317 um2 (4 macros 5618 um2, 5582 cells 543 um2), wanted 48.0 to 52.0%
    pass  die aspect: 302.40 x 241.92 um, 1.250, wanted 1.2 to 1.6, wider than tall
    pass  channels: north pair 8.66 um, south pair 8.66 um, at most 12.0
    pass  shard pins on tracks: 3032 pin positions in four orientations, 0 off track
    floorplan nrt_top: 14 passed, 0 failed
    floorplan nrt_shard: 12 passed, 0 failed

The flat timing classes, in ps (func, setup at SS and hold at FF; the tightest and the two that the
specification follows):

==================================  ===============  ==============  ==================
Class                               First re-timing  Final layouts   Final, hold at FF
==================================  ===============  ==============  ==================
top, from pipe inputs               +20.1            +22.7           +31.1
home answer from ``u_shard0`` (R0)  +34.4            +502.3          +62.5
home answer from ``u_shard3`` (MY)  +487.7           +69.5           +63.0
top internal                        +105.8           +64.6           +15.4
top, to pipe outputs                +108.3           +88.2           +20.9
==================================  ===============  ==============  ==================

What was not run: the derivative's release run (``make signoff SIGNOFF_FLAGS=--release``), whose
bars admit no open check, so it cannot pass while ``test=hotspot`` fails.
