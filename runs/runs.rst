Runs
====

One row for each run that decided something, in the order they were made. Slack is the
worst setup slack at the slow corner and the worst hold slack over both corners, from
the flow's own report up to placement and from sign-off's extraction after routing.
Overflow is global-route overflow in tracks. DRC counts the router's checker and, for
sign-off runs, the kit's deck beyond the stock blocks' rules. The record of each run is
in the file named in the last column.

Shard partition
---------------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, utilization
     - Record
   * - trial synthesis
     - synthesis
     - +3 (estimate)
     -
     -
     -
     -
     - 2,923
     - ``01_trial_synthesis.rst``
   * - outline 190.08 x 138.24
     - placement
     - +59
     - 0
     -
     -
     -
     - 4,071, 45.4%
     - ``02_shard_placement.rst``
   * - outline 190.08 x 120.96
     - placement
     - +56
     - 0
     -
     - 222
     -
     - 4,178, 51.8%
     - ``02_shard_placement.rst``
   * - channels kept free
     - placement
     - +97
     - 0
     -
     - 10
     -
     - 4,064, 51.8%
     - ``02_shard_placement.rst``
   * - first route, sign-off run 1
     - GDS
     - +64.6
     - 0
     - +2.2
     - 0
     - 0
     - 5,585, 52.4%
     - ``shard/03_signoff.rst``
   * - grid and hold margin, run 2
     - GDS
     - +51.9
     - 0
     - +22.8
     - 0
     - 0
     -
     - ``shard/03_signoff.rst``
   * - scan output buffer, run 3
     - GDS
     - +67.7
     - 0
     - +21.1
     - 0
     - 0
     -
     - ``shard/03_signoff.rst``
   * - balanced tree, runs 4 to 6
     - GDS
     - +51.6
     - 0
     - +23.0
     - 0
     - 0
     - 6,812, 52.8%
     - ``shard/03_signoff.rst``
   * - scan input budget, run 7
     - GDS
     - +52.3
     - 0
     - +21.8
     - 0
     - 0
     - 6,802, 52.8%
     - ``shard/03_signoff.rst``
   * - rebuilt unchanged, run 8 (with the bench's new runs)
     - GDS
     - +52.3
     - 0
     - +21.8
     - 0
     - 0
     - 6,802, 52.8%
     - ``shard/05_signoff_run8.txt``
   * - clean build at eight threads, run 9
     - GDS
     - +62.4
     - 0
     - +20.5
     - 0
     - 0
     - 6,522, 52.8%
     - ``top/04_flat_timing.rst``
   * - final, run 10 (the layout of run 9)
     - GDS
     - +62.4
     - 0
     - +20.5
     - 0
     - 0
     - 6,522, 52.8%
     - ``shard/06_signoff_run10.txt``

Top level
---------

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells, utilization
     - Record
   * - trial synthesis
     - synthesis
     - +1 (estimate)
     -
     -
     -
     -
     - 5,210
     - ``01_trial_synthesis.rst``
   * - macro placer fences
     - failed in global placement (GPL-0303)
     -
     -
     -
     -
     -
     -
     - ``03_top_placement.rst``
   * - drop flag in the strip
     - placement
     - -84.7
     - -2,114
     -
     -
     -
     - 7,192
     - ``03_top_placement.rst``
   * - drop flag at the counter
     - placement
     - +54.8
     - 0
     -
     -
     -
     - 7,155
     - ``03_top_placement.rst``
   * - memories on leaf nets
     - GDS
     - -61.2
     -
     -
     - 1,894
     - 0
     - 14,022
     - ``top/01_layout.rst``
   * - memory clock buffers
     - GDS
     - met
     -
     - -68
     -
     - 0
     -
     - ``top/01_layout.rst``
   * - reset hold in the flow, run 1
     - GDS
     - -35.3
     -
     - +12.4
     - 1,013
     - 0
     - 14,589
     - ``top/02_signoff.rst``
   * - shards balanced, run 2
     - GDS
     - -36.7
     -
     -
     -
     -
     -
     - ``top/02_signoff.rst``
   * - leaf nets evened, run 3
     - GDS
     - -41.2
     -
     -
     -
     -
     -
     - ``top/02_signoff.rst``
   * - fresh shard views, run 4
     - GDS
     - -8.2
     - -9.3
     - +14.2
     - 1,046
     - 0
     - 14,406
     - ``top/02_signoff.rst``
   * - bypass cell and scan budget, run 5
     - GDS
     - met
     -
     - met
     -
     - 0
     -
     - ``top/02_signoff.rst``
   * - scan_mode net repaired, run 6
     - GDS
     - +4.9
     - 0
     - +14.7
     -
     - 0
     - 13,822
     - ``top/02_signoff.rst``
   * - flat timing of runs 6 and 7
     - flat, both levels
     - -81.3
     - -9,267
     - -26.8
     -
     -
     - 41,030 in all
     - ``top/04_flat_timing.rst``
   * - shards balanced to their register insertion, 25% reserve
     - GDS
     - +16.2 (flow)
     - 0
     -
     - 2,266
     - 0
     -
     - ``top/04_flat_timing.rst``
   * - 10% reserve on M2 to M6, none on M7; run 7
     - GDS
     - +28.5
     - 0
     - +14.5
     - 0
     - 0
     - 10,600
     - ``top/06_signoff_run7.txt``
   * - flat timing of runs 7 and 8
     - flat, both levels
     - +15.9
     - 0
     - +10.4
     -
     -
     - 37,808 in all
     - ``top/04_flat_timing.rst``
   * - clean build, run 8
     - GDS
     - +14.6
     - 0
     - +9.6
     - 0
     - 0
     - 11,541
     - ``top/04_flat_timing.rst``
   * - flat timing of runs 8 and 9 (shard)
     - flat, both levels
     - -5.9
     - -31
     - +5.9
     -
     -
     - 37,629 in all
     - ``top/04_flat_timing.rst``
   * - clock chains set again in the ECO, run 9
     - GDS
     - +12.7
     - 0
     - +9.0
     - 0
     - 0
     - 11,577
     - ``top/08_signoff_run9.txt``
   * - flat timing of top run 9 and shard run 10
     - flat, both levels
     - +3.6
     - 0
     - +14.7
     -
     -
     - 37,665 in all
     - ``top/04_flat_timing.rst``
   * - both views in the stamps, clean build, run 10 (final)
     - GDS
     - +13.2
     - 0
     - +9.7
     - 0
     - 0
     - 11,562
     - ``top/09_signoff_run10.txt``
   * - flat timing of top run 10 and shard run 10 (final)
     - flat, both levels
     - +4.4
     - 0
     - +11.6
     -
     -
     - 37,650 in all
     - ``top/04_flat_timing.rst``


Release 1.1 ECO on the top
--------------------------

The ECO's rows count the top's own placed cells, and its setup and hold are sign-off's or flat
timing's as in the rows above. Nets is the number of nets routed again.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Nets
     - DRC
     - Cells
     - Record
   * - cut points by random signatures alone
     - ECO, routed
     - +13.0
     - 0
     - +6.3
     - 621
     - 0
     - 11,757
     - ``top/10_eco1.rst``: equiv failed, 25 registers
   * - cut points proved, register names escaped
     - ECO, routed
     - +12.5
     - 0
     - +10.3
     - 685
     - 0
     - 11,766
     - ``top/10_eco1.rst``
   * - new gates' drive raised where slew > 100 ps
     - ECO, routed
     - +12.6
     - 0
     - +9.8
     - 697
     -
     - 11,766
     - ``top/10_eco1.rst``: 16 slew failures, dropped
   * - cut at the nearest copy of a signal
     - ECO, routed
     - +12.8
     - 0
     - +9.2
     - 693
     -
     - 11,777
     - ``top/10_eco1.rst``: flat hold +9.2, dropped
   * - ECO run 1 (final), whole sign-off
     - GDS
     - +12.5
     - 0
     - +10.3
     - 685
     - 0
     - 11,766
     - ``top/11_signoff_eco1_run1.txt``
   * - flat timing of ECO run 1 and shard run 10
     - flat, both levels
     - +4.9
     - 0
     - +11.5
     -
     -
     - 37,854 in all
     - ``top/10_eco1.rst``, ``top/10_eco1_classes.rst``

Release 1.2 metal-only ECO on the top
-------------------------------------

The rows of release 1.2's ECO count nets whose wiring differs from release 1.1's. WNS and hold are
the ECO session's own timing on extracted wires (func at SS and FF), or sign-off's and flat timing's
where the row says so. No row adds, removes or moves a cell.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Nets
     - DRC
     - Cells
     - Record
   * - differences added at the endpoints, every other net free
     - ECO, routed
     - -40.9
     - -40.9
     - +15.1
     - 137
     - 0
     - 11,766
     - ``top/12_eco2.rst``: bit 0's read path through its old gate 37 um beyond, dropped
   * - bit 0's last gate made again on the spares
     - ECO, routed
     - +10.3
     - 0
     - +15.1
     - 137
     - 0
     - 11,766
     - ``top/12_eco2.rst``: 108 untouched nets moved, dropped
   * - every other net held as special wiring
     - ECO, routed
     - +10.2
     - 0
     - +15.1
     - 29
     - 0
     - 11,766
     - sign-off's ``electrical`` failed on two spare inputs (0.3202 ns slew, 0.32 allowed), fed from a
       register 126 um away, dropped
   * - nearest copy of each literal, shallowest product, bypassed gate freed
     - ECO, routed
     - +10.2
     - 0
     - +15.1
     - 31
     - 0
     - 11,766
     - ``top/12_eco2.rst``
   * - touched nets on the layers of their old wires, up to M7
     - ECO, routed
     - +10.3
     - 0
     - +15.1
     - 31
     -
     - 11,766
     - ``top/12_eco2.rst``: read paths no better, dropped
   * - release 1.2 run 1 (final), whole sign-off
     - GDS
     - +12.6
     - 0
     - +10.3
     - 31
     - 0
     - 11,766
     - ``top/13_signoff_eco2_run1.txt``
   * - flat timing of release 1.2 run 1 and shard run 10
     - flat, both levels
     - +4.9
     - 0
     - +11.5
     -
     -
     - 37,854 in all
     - ``top/12_eco2.rst``, ``top/12_eco2_classes.rst``


The top's global route ended with overflow up to run 6 (1,046 tracks in run 4), which the
detailed router cleared with no violation; ``top/05_global_route.rst`` finds where it lay and
removes it.
Setup and hold in run 5 met at the checks it reached; the run was stopped on its slew
failure before its later checks.
Cells at the top count its own placed cells without taps and fill, and the shards add
6,802 each up to shard run 8 (6,812 before run 7) and 6,522 from run 9 on.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of commit 4277ab2,
rebuilt shard run 10 and top run 10 exactly and passed at both levels (``release_1.0.rst``).

The release run of release 1.1, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit ab09eb7, rebuilt the shard, release 1.0's top and the ECO exactly (the ECO's final DEF equals
the one of its run 1) and passed all three levels and every own check (``release_1.1.rst``).

The release run of release 1.2, ``make signoff SIGNOFF_FLAGS=--release`` on a clean checkout of
commit de6b4ff, rebuilt the shard, release 1.0's top and both ECOs exactly (release 1.2's final DEF
equals the one of its run 1) and passed all four levels and every own check (``release_1.2.rst``).

1.15 GHz speed grade
--------------------

The grade's rows are timed at ``clk_core`` 870 ps against its own limits. The first re-times release
1.2's layouts without changing them, so its cells are release 1.2's, and its slack is flat timing's.
The grade's global routes ended with one track of overflow on one gcell edge at each level, which
detailed routing cleared.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - release 1.2's shard and top at 870 ps
     - flat, both levels
     - -54.6
     - -845.5
     - +11.5
     -
     -
     - 37,854 in all
     - ``g1150/01_retime_release_1.2.rst``: shard's own sign-off +10.7, top's own -60.4, IR summed
       1.567% VDD and 1.392% VSS
   * - grade shard, run 1
     - routed, sign-off timing
     - +42.6
     - 0
     - +21.7
     - 1
     - 0
     - 6,967 placed
     - ``g1150/02_layout.rst``
   * - grade top, run 3
     - routed, sign-off timing
     - -8.4
     - -32.4
     - +14.6
     - 1
     - 0
     -
     - ``g1150/02_layout.rst``: flat -14.9, spare tie slew
   * - grade top, run 4
     - routed, sign-off timing
     - +23.5
     - 0
     - +14.4
     - 1
     - 0
     -
     - ``g1150/02_layout.rst``: clock slew 61.4 ps at TT, flat -19.4
   * - grade top, run 5
     - routed, sign-off timing
     - +19.7
     - 0
     - +14.6
     - 1
     - 0
     - 12,273 placed
     - ``g1150/02_layout.rst``: flat +20.3 / +14.6
   * - grade top, run 6 (1.06 GHz rule)
     - routed, sign-off timing
     - -10.8
     -
     - +14.8
     - 1
     -
     -
     - ``g1150/02_layout.rst``: flat -10.9
   * - grade shard, whole sign-off
     - signed off
     - +42.6
     - 0
     - +21.7
     - 1
     - 0
     - 6,967 placed, 2,897 synthesized
     - ``g1150/03_signoff.rst``: SIGNOFF PASS, 28 passed
   * - grade top, whole sign-off
     - signed off
     - +19.7
     - 0
     - +14.6
     - 1
     - 0
     - 12,273 placed, 5,306 synthesized
     - ``g1150/03_signoff.rst``: SIGNOFF PASS, 31 passed
   * - grade at 943 ps, both levels and flat
     - routed, sign-off timing
     - +43.2
     - 0
     - +14.6
     -
     -
     -
     - ``g1150/04_timing_at_943.rst``: shard +63.2 / +21.7, flat +43.8 / +14.6, summed drop 1.431%

The release of 1.3 was checked in three runs on clean checkouts: ``make signoff SIGNOFF_FLAGS=--release``
on commit 4d44805 passed the 1.06 GHz block's four configurations and their own checks and stopped at
the grade's shard run, whose prerequisites were missing; ``make signoff-1150 SIGNOFF_FLAGS=--release``
on commit 5e683be passed both of the grade's levels and every own check on the grade; and the release
run, ``make signoff SIGNOFF_FLAGS=--release`` on commit 50371e8, gave SIGNOFF PASS for all six
configurations with every own check on both blocks in 135 minutes, its six final DEFs equal to the
signed-off ones (``release_1.3.rst``).

4K derivative
-------------

The derivative's rows are timed at ``clk_core`` 943 ps against its own limits, which are the 1.06 GHz
block's with outline goals of their own. Top runs 1 to 3 were judged at placement and stopped there
or after the flow's own routing; their slack is the flow's placement estimate.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - shard, first build
     - routed, whole sign-off
     - +54.8
     - 0
     - +21.0
     -
     - 0
     - 3,311 placed before repair
     - ``g4k/01_layout.rst``: bench open on ``test=hotspot``
   * - top run 1, pins beside the spine
     - placed
     - +48.5
     - 0
     - -9.8
     -
     -
     - 7,349
     - ``g4k/01_layout.rst``
   * - top run 2, pins spread
     - placed
     - +18.1
     - 0
     - -9.4
     -
     -
     - 7,470
     - ``g4k/01_layout.rst``: registers 100 um from their pins
   * - top run 3, bands over the strip
     - placed
     - -69.4
     - -132.3
     - -10.6
     -
     -
     - 7,466
     - ``g4k/01_layout.rst``: port buffers fenced out of the strip
   * - top run 4, bands in the outer half
     - routed, sign-off timing
     - +28.8
     - 0
     - +16.2
     -
     - 0
     -
     - ``g4k/01_layout.rst``: first re-timing, flat +20.1 / +16.3
   * - shard, derived budgets
     - routed, whole sign-off
     - +41.0
     - 0
     - +22.3
     -
     - 0
     - 5,794 placed
     - ``g4k/01_layout.rst``
   * - top run 5, inputs late, ECO routed
     - routed, sign-off timing
     - +38.8
     - 0
     - +9.5
     -
     - 0
     -
     - ``g4k/01_layout.rst``: whole run failed placement on overlapping bands; flat +41.8 / +15.3
   * - shard, whole sign-off run 3
     - signed off, open
     - +41.0
     - 0
     - +22.3
     -
     - 0
     - 5,794 placed, 2,330 synthesized
     - ``g4k/02_signoff.rst``: SIGNOFF OPEN, 25 passed
   * - top, whole sign-off run 4
     - signed off, open
     - +33.1
     - 0
     - +9.4
     -
     - 0
     - 14,621 placed, 5,246 synthesized
     - ``g4k/02_signoff.rst``: SIGNOFF OPEN, 26 passed, flat +22.7 / +14.7
   * - shard, whole sign-off run 4, corrected bench
     - signed off
     - +41.0
     - 0
     - +22.3
     -
     - 0
     - 5,794 placed, 2,330 synthesized
     - ``g4k/04_signoff.rst``: SIGNOFF PASS, 29 passed; mutants 26/30, 18/20
   * - top, whole sign-off run 5, corrected bench
     - signed off
     - +33.1
     - 0
     - +9.4
     -
     - 0
     - 14,621 placed, 5,246 synthesized
     - ``g4k/04_signoff.rst``: SIGNOFF PASS, 31 passed, faults 5 of 5; mutants 29/30, 19/20

A clean checkout of commit 7e1a1eb ran ``make signoff-4k``: it rebuilt the derivative's two final DEFs
byte for byte, ended both whole sign-offs in SIGNOFF OPEN on the items of ``signoff/pending`` with
``rebuilt`` and ``record`` passing, and passed every own check on the derivative, in 52 minutes
(``g4k/03_clean_run.rst``). With the derivative's correction of release 1.2's testbench, whole sign-off
runs 4 and 5 on the same layouts gave SIGNOFF PASS at both levels (``g4k/04_signoff.rst``).
The release run of release 1.4, one ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7`` on a
clean checkout of commit 6cea2d1, gave SIGNOFF PASS for all eight configurations with every own check
passing, and rebuilt all eight final DEFs byte for byte, in 194 minutes (``release_1.4.rst``).
The release run of release 1.5, one ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7`` on a
clean checkout of commit 6cd63f2, gave SIGNOFF PASS for all nine configurations with every own check
passing, and rebuilt every final DEF byte for byte, in 265 minutes (``release_1.5.rst``).

Release 1.5 bridge mend on the three tops
-----------------------------------------

The rows of release 1.5's ECOs give the ECO session's own timing on extracted wires (func at SS and
FF, both corners loaded) for the 1.06 GHz block, the grade and the derivative in that order, or
sign-off's where the row says so. Nets are those routed again in each top. No row adds, removes or
moves a cell.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - Hold (ps)
     - Nets
     - Record
   * - grade's spare patch, every proof unbounded
     - patch
     -
     -
     -
     - ``release_1.5.rst``: the solver ran 13 minutes on one header register and did not end, stopped;
       each proof is given 20 s since, and 117 endpoints of header assembly are left to sign-off's
       equivalence check
   * - each new register on the nearest leaf driver, as in release 1.2
     - ECO, routed
     - +10.2, +25.0, +27.9
     - +13.0, -5.4, +12.3
     - 21, 27, 26
     - the grade's scan path into a spare on a leaf of another branch of the tree missed hold by 5.4 ps,
       dropped
   * - each new register on the leaf of the nearest register
     - ECO, routed
     - +10.2, +25.0, +27.9
     - +13.2, -4.8, +12.3
     - 21, 27, 26
     - the same scan path missed hold by 4.8 ps, dropped
   * - each new register on the leaf of the register before it on its chain, clock leaves on M2 to M4
     - ECO, routed; derivative's whole sign-off
     - +10.2, +25.0, +27.9
     - +8.9, +13.4, +13.2
     - 21, 27, 26
     - the derivative's leaf with sinks 22 um from its driver, routed again without its M5 and M6
       segments, had 68.7 ps of clock slew at TT (60 allowed), dropped
   * - the same, clock leaves on M2 to M7
     - ECO, routed
     - +10.2, +25.0, +27.9
     - +9.1, +13.4, +15.5
     - 21, 27, 26
     - ``release_1.5.rst``: kept, whole sign-off of the three tops
