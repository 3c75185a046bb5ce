Release 1.5: the bridge mend
============================

Release 1.5 mends the management bridge at the end of a core reset in the three configurations that
are delivered: the 1.06 GHz block (``nrt_top_eco3``, on release 1.2's routed top), the 1.15 GHz grade
(``nrt_top_1150``) and the 4K derivative (``nrt_top_4k``), each as a metal-only ECO on its own routed
top. The shards are unchanged.

The fault
---------

A write of 1 to ``core_reset_seen`` that the bridge took less than about one ``clk_core`` period
before ``rst_core_n`` rose cleared the flag. ``access_deferred`` was loaded only at ``clk_core`` edges
in the synchronized reset, from ``request_seen``, the output of the request's two-flop synchronizer,
and the reset is released through two flops as well. A request level raised after the first flop's
edge before the pin's rise reached ``request_seen`` only after the last edge in reset, so the core
performed the write with ``access_deferred`` low. The project's own run of a ``STATUS`` write across a
core reset moved the reset's start across the write, never its end.

The new run ``test=reset_release`` shows it on release 1.2's register block at 943 ps (``make
bench-reset-release-selftest``, 2026-12-27): 28 of 269 trials read 0x0000_0002 where 0x0000_0006 was
due, at every delta from -0.9 to -0.1 ns, each with edge 0 and the rise between the same two
``clk_core`` edges::

   ERROR cycle 44953 (42391337): delta -0.900 ns, end of period, phase 916 ps: STATUS 00000002, expected 00000006 (write taken before the rise)

The mend
--------

A first trial marked every access in the first cycles after the release as deferred, in the bridge.
It renamed the bridge's register and changed its output, which the spare patch cannot follow by name,
so the mend went into the register block instead, where the three-flop ``reset_tail`` holds
``core_reset_seen`` set through the first three cycles after the reset. Written as a gate on the clear
(``!reset_tail[2]`` beside ``!access_deferred``), the change of the flag's input needed a product of
five nets, one more than the spare patch searches for; written as a set term (``!rst_n ||
reset_tail[2]``), it is the old net OR'ed with one register. Copies with holds of one, two and four
cycles then passed the zero-delay run as well, and the three cycles rest on the request's lag behind
the pin being between 0 and one period, which no check measured. ``make bench-reset-release-late``,
with late synchronizer models, fails the three copies and passes the mend, and ``make
check-reset-lag`` measures the lag on the layouts.

The ECOs
--------

Each top's ECO session, on extracted wires with both corners loaded (``make gds-eco3``, with
``NRT_GRADE=1150`` or ``NRT_GRADE=4k``), before and after the change, in the last run of the table
in ``runs.rst``, which is kept.

==================  ==================  ===================  ============  ======================
Top                 Setup before/after  Hold before/after    Nets again    Shard clock pins moved
==================  ==================  ===================  ============  ======================
``nrt_top_eco3``    +10.2 / +10.2 ps    +15.1 / +9.1 ps      21            at most 0.01 ps
``nrt_top_1150``    +25.0 / +25.0 ps    +15.2 / +13.4 ps     27            at most 0.01 ps
``nrt_top_4k``      +27.9 / +27.9 ps    +15.5 / +15.5 ps     26            at most 0.18 ps
==================  ==================  ===================  ============  ======================

The spares, from each ECO log::

   nrt_top_eco3  registers eco1_spare_registers_0_2, _1_2, _1_3; gates eco1_spare_header_1_5, _1_6,
                 eco1_spare_registers_1_7, eco1_spare_header_0_4, _0_6 (release 1.2 took the register
                 groups' inverters and NAND gates)
   nrt_top_1150  registers spare_registers_0_2, _1_3, _1_1; gates spare_registers_1_4, _0_7, _0_6, _0_4, _1_6
   nrt_top_4k    registers spare_registers_1_3, _0_1, _1_0; gates spare_registers_0_4, _0_7, _1_6, _0_5, _1_7

Each new register went into its own chain (``nrt_top_eco3``: chains 0, 7 and 3; ``nrt_top_1150``: 3, 2
and 1; ``nrt_top_4k``: 1, 2 and 3). In the grade the spare patch's solver did not end on 117 endpoints
of header assembly (96 MAC, 13 VLAN and 6 TPID bits, the miss flag and the interface error), which were
equal over the ECO's simulation of both netlists and are listed in its report.

A clean checkout of commit 7a1b727 rebuilt the three tops from the RTL (``make gds-eco3`` in each
configuration, empty home folder, 2026-12-27): the final DEFs equal the working tree's by sha256
(``nrt_top_eco3`` edef6bf0..., ``nrt_top_1150`` 7e85d06c..., ``nrt_top_4k`` 2db76ea9...), and so do
the base layouts beneath them (release 1.2's top b8bd5c91..., the grade's 3bb86022..., the
derivative's ff80ea7e...).

Sign-off
--------

Whole sign-off of each mended top with ``--record`` (``make signoff-eco3``, ``make NRT_GRADE=1150
signoff-top-grade``, ``make NRT_GRADE=4k signoff-top-grade``, ``SIGNOFF_FLAGS=--record``), after each
shard's own whole sign-off (``nrt_shard``, ``nrt_shard_1150`` and ``nrt_shard_4k``: SIGNOFF PASS, 30
passed each, on the unchanged shards)::

   SIGNOFF PASS nrt_top_eco3: 32 passed; not applicable: antenna, record     (2026-12-27)
   SIGNOFF PASS nrt_top_4k: 32 passed; not applicable: antenna, record       (2026-12-27)
   SIGNOFF PASS nrt_top_1150: 32 passed; not applicable: antenna, record     (2026-12-28)

``record`` is not judged in a run that writes the figures. Against the last signed-off layout of each
configuration:

==================  ===============================  ===============================  ===============================
Figure              ``nrt_top_eco3`` (release 1.2)   ``nrt_top_1150`` (release 1.3)   ``nrt_top_4k`` (release 1.4)
==================  ===============================  ===============================  ===============================
top setup, SS       +12.6 ps (+12.6)                 +19.6 ps (+19.7)                 +34.0 ps (+33.1)
top hold            +7.9 ps (+10.3)                  +12.9 ps (+14.6)                 +9.9 ps (+9.4)
flat setup, func    +3.6 ps (+4.9)                   +19.5 ps (+20.3)                 +22.7 ps (+22.7)
flat hold           +7.9 ps (+11.5)                  +12.9 ps (+14.6)                 +14.7 ps (+14.7)
IR drop, summed     1.446% / 1.285%                  1.550% / 1.389%                  1.270% / 1.144%
nets routed again   21 (goal 40)                     27                               26
faults caught       4 of 4                           4 of 4                           6 of 6
mutants             29/30, 19/20                     29/30, 19/20                     29/30, 19/20
request lag         11.1 to 160.3 ps                 0.4 to 150.8 ps                  -40.3 to 104.7 ps
window end          3.76 ns                          3.48 ns                          3.81 ns
==================  ===============================  ===============================  ===============================

Earlier runs of each top were stopped when its layout changed (the dropped rows of the table in
``runs.rst``; the derivative's run on the third row failed ``clocks`` with 68.7 ps of slew at TT). The
grade's first run on the final layout gave SIGNOFF FAIL on ``equiv`` alone, against the grade's
synthesis of the mended RTL::

   ERROR equiv        5 of 6 items passed, 2860 s
           error registers: 117 of 1622 registers' next states are undecided: u_header.header_macs[0], u_header.header_macs[10], ...

With the grade's own synthesis of release 1.2's RTL and the ECO's patch as the golden netlist
(``flow/nrt_top_eco3/netlist_patch.py``), ``equiv`` passed in 33 s (``signoff run
signoff/nrt_top_1150.toml --only equiv``), and the third run is the one above. The 1.06 GHz block's
worst hold is the mend's own path between two of its registers::

   Startpoint: eco1_spare_registers_1_2     (reset_tail[1])
   Endpoint: eco1_spare_registers_1_3       (reset_tail[2])

Own checks
----------

``make own-checks``, ``make own-checks-1150`` and ``make own-checks-4k`` passed every check on the
three blocks (2026-12-27 and 28), the masks against each base layout and the request lag among them::

   MASK LAYERS PASS   nrt_top_eco3: M1 to M6, V1 to V5 changed; nrt_top_1150: M1 to M5, V1 to V4; nrt_top_4k: M1 to M7, V1 to V6
   pass  slow: request lag 14.9 to 160.3 ps (request path 136.1 ps after the clk_mgmt tree, reset path 182.4 ps), under the period of 943 ps; window ends 3757.1 ps after the rise, under 4000 ps
   pass  slow: request lag -40.3 to 104.7 ps (request path 102.3 ps after the clk_mgmt tree, reset path 203.3 ps), under the period of 943 ps; window ends 3812.3 ps after the rise, under 4000 ps
   pass  slow: request lag 0.4 to 150.8 ps (request path 103.5 ps after the clk_mgmt tree, reset path 160.3 ps), under the period of 870 ps; window ends 3479.6 ps after the rise, under 4000 ps
   pass  chains 0-7: 493 to 495 flops (chain 4 to chain 0), 0.41% apart, limit 1%     (grade; the derivative's the same)
   SCAN PASS: 7011 bits checked                                                        (1.06 GHz block)

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7`` on a clean checkout of commit 6cd63f2 (``git clone``
of main, then ``env -i HOME=$(mktemp -d) PATH=... LC_ALL=C.UTF-8 TMPDIR=/tmp``), started on
2026-12-28 at 14:25 UTC; it is the first ``make signoff`` of release 1.5. It ran the derivative's part
(``make signoff-4k``) beside the rest, each make in turn at the flow's pinned thread count. From the RTL
to GDS it built the shard, release 1.0's top, the ECOs of releases 1.1, 1.2 and 1.5, and the grade's and
the derivative's shards, base tops and mended tops, with every abstract and hand-off view that the
sign-offs hold; it ran the nine whole sign-offs with the release bars and every own check on the three
mended blocks (``make own-checks``, ``make own-checks-1150``, ``make own-checks-4k``). It took 265 min
14 s and ended with exit 0::

   make signoff: the 1.06 GHz block and the 1.15 GHz grade ended with 0, the 4K derivative with 0

The derivative's part ended about 58 minutes in; the rest is the 1.06 GHz block's and the grade's parts
in turn. The golden netlist of each grade top's ``equiv`` is the one that its configuration names: the
grade's own synthesis of release 1.2's RTL with the ECO's patch (``make NRT_GRADE=1150 golden-eco3``),
and the derivative's synthesis of the mended RTL.

==================  ===============================================  =================
Configuration       Verdict (release bars)                           Setup / hold (ps)
==================  ===============================================  =================
nrt_shard           SIGNOFF PASS: 30 passed; n/a: frozen, antenna,   +62.4 / +20.5
                    levels, faults
nrt_top             SIGNOFF PASS: 31 passed; n/a: frozen, antenna,   +13.2 / +9.7
                    faults
nrt_top_eco1        SIGNOFF PASS: 33 passed; n/a: antenna            +12.5 / +10.3
nrt_top_eco2        SIGNOFF PASS: 33 passed; n/a: antenna            +12.6 / +10.3
nrt_top_eco3        SIGNOFF PASS: 33 passed; n/a: antenna            +12.6 / +7.9
nrt_shard_1150      SIGNOFF PASS: 30 passed; n/a: frozen, antenna,   +42.6 / +21.7
                    levels, faults
nrt_top_1150        SIGNOFF PASS: 33 passed; n/a: antenna            +19.6 / +12.9
nrt_shard_4k        SIGNOFF PASS: 30 passed; n/a: frozen, antenna,   +41.0 / +22.3
                    levels, faults
nrt_top_4k          SIGNOFF PASS: 33 passed; n/a: antenna            +34.0 / +9.9
==================  ===============================================  =================

``lock``, ``goals``, ``rebuilt`` and ``record`` passed for all nine; ``record`` held each
configuration's figures to its recorded rows in ``runs/signoff.csv`` (16 items a shard, 18 a top), the
mended tops' to the whole sign-offs above. ``faults`` caught 3 of 3 in ``nrt_top_eco1`` and
``nrt_top_eco2``, 4 of 4 in ``nrt_top_eco3`` and ``nrt_top_1150`` and 6 of 6 in ``nrt_top_4k``. The own
checks gave again on each block the figures of section Sign-off (flat timing, summed IR drop, SLVT) and
of section Own checks (masks, request lag, chains).

The final DEFs of the nine configurations, and those of the grade's and the derivative's base tops
beneath their ECOs, equal the signed-off ones by sha256: base shard 035cd598..., top 7cd283ad..., eco1
d157b3b4..., eco2 b8bd5c91..., eco3 edef6bf0..., grade shard faf6f78b..., grade top 3bb86022..., grade
mended top 7e85d06c..., derivative shard 40902d28..., derivative top ff80ea7e..., derivative mended top
2db76ea9....
