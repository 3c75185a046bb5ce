Shard sign-off
==============

Whole runs of ``signoff run signoff/nrt_shard.toml -j 8`` on the routed shard
(final DEF and GDS of the flow's variant ``eco``). Each run took about six
minutes. The summaries of the runs are in ``03_signoff_run*.txt``.

=====  =====================================  ==========  ==========  =========  ==================
Run    Layout                                 Setup (SS)  Hold (FF)   IR drop    Verdict
=====  =====================================  ==========  ==========  =========  ==================
1      first route, hold margin 15 ps         +64.6 ps    +2.2 ps     2.77% VSS  FAIL: gatesim, ir
2      IR fixes, hold margin 20 ps            +51.9 ps    +22.8 ps    pass       FAIL: electrical
3      scan_out buffer                        +67.7 ps    +21.1 ps    0.13%      OPEN (gatesim)
4      balanced tree, kept as built           +51.6 ps    +23.0 ps    pass       FAIL (stale row)
5      same layout, row removed               +51.6 ps    +23.0 ps    0.18% VSS  PASS
6      same DEF, GDS streamed again           +51.6 ps    +23.0 ps    0.18% VSS  PASS
=====  =====================================  ==========  ==========  =========  ==================

Run 1: IR drop
--------------

VSS dropped 19.4 mV (2.77%, against the specification's 0.5%) on the bottom
row's rail below the south pins. The pins hold the M5 straps 0.4 um off the
die edge there, so the rail at y = 0 had no via up to the grid from x = 117 um
to the east edge, and its cells drew their current along 70 um of M1 and M2.
Away from that rail the worst point read 3.58 mV (0.51%), a channel row
beside a memory halo, whose nearest strap had no via at the row's end.

.. code-block:: text

    fail drop/VSS: 2.7687 % (at most 0.5), 19.4 mV at hold2321 (188.325, 0)

Cells now stay out of the bottom row below the pins (a placement blockage
between the taps), and the M5 straps stand 2.16 um apart instead of 4.32. A
layout-only run then read 0.18% on VDD and 0.28% on VSS.

Run 1: hold margin
------------------

Sign-off read +2.2 ps of hold at the fast corner (an input path from
``home_req_index[10]``), where the flow had aimed at 15 ps. The margin went
to 20 ps, for about 400 more hold buffers, and sign-off now reads +21 to
+23 ps.

Run 2: scan output without a buffer
-----------------------------------

``scan_out[0]`` met the last flop of its chain, whose output also feeds logic,
with no buffer at the pin. Earlier layouts had one only by chance of repair.
The chain stitching now gives each scan output a buffer of its own.

Runs 2 to 4: gate simulation
----------------------------

All 20 runs failed at time 0 on the top's one-answer assertion, first from
the all-ones start and, after a change to the reset synchronizer, from every
start. The assertion judged the shard netlists' ``home_ans_valid`` before any
reset had acted. It stood in ``signoff/pending`` until the RTL was changed,
and passes from run 4 on. Run 4 failed only on that row, which had nothing
left under it.

Run 3: port skew
----------------

Every check passed, but one register sat 45 ps before the mean clock arrival
at the slow corner, against 47 ps allowed. The clock tree record tells how the
tree was rebuilt: 12 ps of skew and 6 ps off the mean once routed.

Run 5
-----

With the row removed, the same layout passed every check (27 passed, the rest
not applicable). Setup reads +51.6 ps at SS and +182 ps at FF, hold +52.5 ps at
SS and +23.0 ps at FF, with no negative slack anywhere. The registers' clocks
spread over 12 ps, and the port registers sit within 7 ps of the mean (47 ps
allowed). IR drop is 0.16% on VDD and 0.18% on VSS, the router's checker finds
no violation, and the deck no marker beyond the stock blocks' rules. Power is
48.7 mW, nearly all of it the memories' stated 3 mW each.

.. code-block:: text

    SIGNOFF PASS nrt_shard: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Not checked here: the memory views are typical only, so paths through the
memories are estimates, and the memories' power and the IR drop rest on the
stated 3 mW each. The run recorded its figures in ``runs/signoff.csv``.

Run 6 followed a change to the chain stitching (the new scan output buffers
joined their supplies already at placement, which the landing's placement
check asks for). The final DEF came out byte for byte the same, and the GDS
differed only because it was streamed again, so the whole run was repeated on
it, with the same figures and verdict.

Run 7
-----

The top's run 4 missed setup by 8.2 ps from ``scan_in[3]`` into
``u_shard1/scan_in[1]``. The top's own budget for a scan input in the functional
mode is half the period, and the shard kept the other half for its pin to the
first flop, so the 150 um of the top's wire had only the clock offset. The shard
now keeps a quarter of the period there (707 ps outside), and the rebuilt shard
passes the whole sign-off again: setup +52.3 ps at SS, hold +21.8 ps at FF, IR
drop 0.15% on VDD and 0.16% on VSS, 6,802 placed cells, 52.8% utilization. A first
run on that layout failed ``sdc`` in ``shift``, where the new three-quarter entry
had been applied too. The shift mode keeps its half period. The summary is in
``04_signoff_run7.txt``.
