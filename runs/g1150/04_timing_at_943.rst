The grade timed at 943 ps
=========================

The grade must drop into the 1.06 GHz block's place, so a chip may also clock it at 943 ps. This
run times the grade's final layouts, and analyses their drop, against the 1.06 GHz block's limits,
constraints and memory power: ``make retime-1150-943`` (``flow/budgets/rules.mk``) writes two
configurations from ``signoff/nrt_shard.toml`` and ``signoff/nrt_top_eco2.toml`` with every path
changed to the grade's build (shard views, LEF and GDS, the top's synthesized netlist and routed
database), runs sign-off's ``timing``, ``power`` and ``ir`` groups on each (``-j 4``), the top
counting each shard with the power that the shard's run measured (48.712 mW), and then flat timing
of both levels with ``constraints/nrt_top.func.sdc`` and ``nrt_top.shift.sdc`` and the summed drop
(``make check-flat-timing check-ir``). It ran on 2026-12-26 on the layouts of commit 50371e8 (the
grade's signed-off layouts, final DEFs shard faf6f78b..., top 3bb86022...), in 13 min 5 s.

The bench, gate simulation and the other groups were not run at 943 ps. The grade's RTL is release
1.2's, whose bench runs at 943 ps in release 1.2's sign-off, and the grade's own runs at 870 ps.

=====================================  ==============  ==============  ===============
Figure (SS setup, FF hold)             Grade at 870    Grade at 943    Release 1.2 at
                                       (sign-off)      (this run)      943 (sign-off)
=====================================  ==============  ==============  ===============
shard, own timing: setup / hold        +42.6 / +21.7   +63.2 / +21.7   +62.4 / +20.5
top, own timing: setup / hold          +19.7 / +14.6   +43.2 / +14.6   +12.6 / +10.3
flat func: setup / hold                +20.3 / +14.6   +43.8 / +14.6   +4.9 / +11.5
flat shift: setup / hold               +137.1 / +14.6  +210.1 / +14.6  +121.2 / +11.5
block power (mW), SS workload          235.1           217.1           217.0
summed drop VDD / VSS                  1.550 / 1.389%  1.431 / 1.282%  1.446 / 1.285%
=====================================  ==============  ==============  ===============

The grade's columns at 870 ps come from its sign-off runs and ``make own-checks-1150``
(``03_signoff.rst``); release 1.2's from its sign-off record (``runs/signoff.csv``), its flat
timing (``runs/top/12_eco2.rst``) and its release run's own checks (``release_1.2.rst``).
Every check that ran passed in both configurations (10 each, of the ``timing``, ``power`` and
``ir`` groups; the verdicts read SIGNOFF PARTIAL, since ``--only`` leaves the other groups out)::

    figures: power_mw=48.712 period_ns=0.943 setup_slack_ns=0.063186 hold_slack_ns=0.021719 timed_endpoints=6094 exceptions=3 excepted_endpoints=0
    SIGNOFF PARTIAL retime_1150_943_shard (not signed off): 10 passed; not run: lock, design, ...
    figures: power_mw=217.11 period_ns=0.943 setup_slack_ns=0.043206 hold_slack_ns=0.014558 timed_endpoints=10752 exceptions=24 excepted_endpoints=1684 max_delays_ns=5.943
    SIGNOFF PARTIAL retime_1150_943_top (not signed off): 10 passed; not run: lock, design, ...
    pass  func slow: setup 43.8 ps, hold 38.1 ps, 13473 endpoints, 4 shards, 0 loaded drivers without parasitics, ...
    pass  func fast: setup 153.9 ps, hold 14.6 ps, 13473 endpoints, 4 shards, ...
    pass  shift slow: setup 210.1 ps, hold 38.1 ps, 13481 endpoints, 4 shards, ...
    pass  shift fast: setup 527.9 ps, hold 14.6 ps, 13481 endpoints, 4 shards, ...
    pass  VDD: shard 0.122% + top 1.309% = 1.431% (at most 2.5%)
    pass  VSS: shard 0.125% + top 1.157% = 1.282% (at most 2.5%)

Thinnest classes of the flat run (SS setup / FF hold, ps): the top to the pipe outputs 43.8 / 36.3,
the top from the pipe inputs 53.4 / 15.0, the top to the scan ports 82.6 / 49.8, the scan inputs
into ``u_shard1`` 87.1 / 90.0, inside each shard 140.2 / 23.1, and the top's internal paths 102.3 /
14.6. The hold figures equal those at 870 ps.

The shard's port budgets at 943 ps are the 1.06 GHz block's shares of the period, which the grade's
shard was not built to; it meets them with +63.2 ps. The shard delay chains that the grade set for
870 ps stay as they are. A chip that clocks the grade at 943 ps takes the grade's views
(``make handoff-1150``) with the 1.06 GHz block's SDC and budgets; the hand-off SDC of the grade is
written at 870 ps.
