Grade layout runs 1 to 6
========================

The 1.15 GHz grade's levels were built with ``make NRT_GRADE=1150`` on 2026-12-26, from the
grade's constraints and release 1.2's sources, at 8 threads. Each top run below is the top's flow
from the stage that changed, then sign-off's ``timing`` group alone
(``signoff run signoff/nrt_top_1150.toml --only timing``) and the project's flat timing at 870 ps
(``make check-flat-timing FLAT_SDC_PREFIX=constraints/nrt_top_1150``) on that run's extraction and
the shard's. The shard was built once. Its first whole sign-off run passed every check but ``sdc``,
whose shift-mode port shares the configuration had wrongly tied to the functional budgets, and the
second run, with the shares per mode, gave SIGNOFF PASS (28 passed) with setup +42.6 ps and hold
+21.7 ps.

Run 1: chains set at the clock tree
-----------------------------------

The shards' clock-pin chains were first set from their paths across the boundary right after the
tree was built. Before repair, the paths into the shards missed by 119 to 174 ps and the hold of the
paths out of them by 53 to 114 ps, so every shard was sent 104 to 207 ps late::

    [INFO FLW-0968] u_shard3: setup out 131.5 in -173.6, hold out -114.2 in 178.1 ps, registers +206.9 ps from the mean

The run was stopped. The tree step brings the shards to the top's mean, as in the 1.06 GHz block,
and the chains are set from the paths only on the routed top, after repair.

Run 2: offset with the wrong sign
---------------------------------

On the routed top the chain moved each shard by half the difference of its two worst setup slacks,
but in the wrong direction: shard 0, whose answers had 3.5 ps and whose inputs 120 ps, was clocked
33 ps later. The flow ended at -2.8 ps. Fixed in ``flow/nrt_top/shard_clock.tcl``: an earlier shard
clock gives the paths out of the shard what it takes from the paths into it.

Run 3: LVT chain buffers
------------------------

With the sign right the shards moved -58.5, -18.4, -27.4 and -50.5 ps. An inner ``BUFx2`` of the
chain gave 17 to 18 ps at SS. Sign-off timing: setup -8.4 ps (``pipe3_req_valid`` to the port's
``drop`` register, 8 endpoints), and ``electrical`` failed on 17 spare pins at 0.37 ns of slew: one
tie cell fed a spare group spread over its region. Flat timing: -14.9 ps, 14 pipe outputs of pipe
3, launched by port registers at 590 ps against a reference register at 461 ps. The shards' offsets
had moved the block's mean arrival, which the flat check counts the pipe budgets from, by about 20
ps.

Fixes in run 4: a tie cell beside each spare, the chain in SLVT ``BUFx2`` (about 15 ps), a shard
moved only as far as its worse side needs to reach 30 ps (and no further than evening the two), and
repair at the top keeping 25 ps of setup in hand instead of 10.

Run 4: clock slew in the strip of pipe 2
----------------------------------------

Shards moved -45.3, -39.8, -11.0 and -26.7 ps. Sign-off timing: setup +23.5 ps, hold +14.4 ps,
``electrical`` passed, and ``clocks`` failed at the typical corner::

    fail slew/func/TT: 61.431 ps (at most 60), g_pipe[2].u_port.header_macs[93]$_SDFF_PP0_/CLK; 8 of 1619 pins over

The tree builder's wire repair had put a ``BUFx3`` (``wire2640``) behind pipe 2's response gate,
driving 13 port registers over 66 um of the strip. Those registers were also clocked late, which
flat timing showed at pipe 2's outputs (-4.4 ps) and at a scan output in ``func`` (-19.4 ps).
Fix: every repair buffer on a clock net weaker than ``BUFx6f`` takes ``BUFx6f`` (14 buffers).

Run 5: closed
-------------

Shards moved -60.0, -59.0, -1.0 and -10.1 ps, within the 60 ps bound. The flow ended at +17.1 ps.

=========================  ===========  ===========  ===========  ===========
Figure (ps)                Run 3        Run 4        Run 5        Run 6
=========================  ===========  ===========  ===========  ===========
top sign-off setup SS      -8.4         +23.5        +19.7        -10.8
top sign-off hold          +14.6        +14.4        +14.6        +14.8
flat func setup SS         -14.9        -19.4        +20.3        -10.9
flat func hold FF          +14.2        +14.4        +14.6        +14.8
flat shift setup SS        +118.1       +174.9       +137.1       +136.4
other failures             electrical   clocks       none         slack
=========================  ===========  ===========  ===========  ===========

Run 6: the 1.06 GHz block's rule, for comparison
------------------------------------------------

Run 5 again with ``GRADE_SHARD_CLOCK=mean``, in ``build/g1150_mean``: each shard's chain is set to
the top's mean with the 1.06 GHz block's step. The shards came 20 to 33 ps late on the routed tree,
home answers from ``u_shard0`` missed by 10.9 ps in flat timing and 17 pipe inputs by up to 7.2 ps,
and the top's own sign-off missed by 10.8 ps. Setting each shard from its own paths is worth about
31 ps on the worst class. The table by class and instance, at SS and FF in both modes, is in
``02_layout_shard_clock.rst`` (written by ``scripts/compare_classes.py``).

Not done: the pipe port registers keep the tree's balanced arrival. Sign-off's window would allow
the input registers about 19 ps later, but the pipe paths closed without it (+29.9 ps in, +20.3 ps
out in flat timing).
