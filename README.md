# Ucluelet-NRT

Ucluelet-NRT is the cross-pipe neighbor rewrite table of a four-pipe router, built in ASAP7
at 1.06 GHz, with a 1.15 GHz speed grade of the same block and a smaller 4K derivative. Each of four packet pipes sends a 13-bit next-hop index in its own slot, and
11 cycles later gets back a 128-bit rewrite header (destination MAC, source MAC, 802.1Q
tag) and a miss flag, so the block resolves one lookup per cycle. The neighbor table
(2,048 entries per shard, 8,192 in all) is split over four instances of one shard
partition, `nrt_shard`, joined by a bidirectional ring. The top level, `nrt_top`, holds
the pipe ports, the 1,024-entry egress interface table, header assembly and a register
port in its own 200 MHz clock through which software updates both tables in two phases
without delaying a lookup.

<img src="doc/images/nrt_top.png" alt="nrt_top, routed" width="480">

The routed top of release 1.2: the four shards (R0, MX, R180 and MY, stations facing the
centre), the spine with the interface memories and header assembly, and the edge strips with
the pipe port registers. The routed shard is in [doc/images/nrt_shard.png](doc/images/nrt_shard.png),
the cells of release 1.1's ECO in [doc/images/nrt_top_eco1.png](doc/images/nrt_top_eco1.png), and
the spares that release 1.2 used in [doc/images/nrt_top_eco2.png](doc/images/nrt_top_eco2.png).

## Release 1.5: the bridge mend

**Releases 1.0 to 1.4, as they were built, carry a fault in the management bridge.** A write of 1 to
`core_reset_seen` (bit 2 of `STATUS`) that the bridge takes less than about one `clk_core` period
before `rst_core_n` rises is performed after the core reset as an ordinary write and clears the flag,
although the reset has emptied both tables, so software can miss the reset. Those releases stay in the
tree as they were built (`make gds-eco2`, and the grade's and the derivative's base layouts under
`make NRT_GRADE=1150 gds-top` and `make NRT_GRADE=4k gds-top`).

Release 1.5 mends it in all three configurations that are delivered: the 1.06 GHz block
(`nrt_top_eco3`, on release 1.2's routed top), the 1.15 GHz grade (`nrt_top_1150`) and the 4K derivative
(`nrt_top_4k`), each on its own routed top and under its own name. The register block holds
`core_reset_seen` set through the first three `clk_core` cycles after a core reset, so a write taken
by the bridge before `rst_core_n` rises never clears it, and one taken less than 4 ns after the rise
may leave it set too. The specification, section Release 1.5,
derives the three cycles, and the interface specification, section Where requests meet, states the
rule. Each top is a metal-only ECO that takes eight spares (three scan flops and five gates) and routes
21, 27 and 26 nets again; no cell is added, removed, moved or resized, the masks below M1 and V7 to M9
are unchanged, and the LEF and pin orders are those of the release it changes. The shards are
unchanged. The RTL and testbench changes are patches in `eco/nrt_top_eco3/`, applied after release
1.2's; `flow/nrt_top_eco3/` holds the ECO.

<img src="doc/images/nrt_top_eco3.png" alt="the spares of the bridge mend, used and free" width="240">

The spares by the register block of release 1.2's top, used (red) and free (blue), and the nets routed
again (green).

The directed run `test=reset_release` sweeps the bridge's taking of the write across the rise of
`rst_core_n` from 3 ns before to 3 ns after, in steps of 100 ps, with the rise in each quarter of the
`clk_core` period, at 943 and 870 ps. It fails on release 1.2's register block (28 trials) and passes
on the mend (`make bench-reset-release`, `make bench-reset-release-selftest`). With synchronizer models
whose first flops resolve a cycle late and a request level 0.8 ns behind the pin's, the mend passes and
holds of one, two and four cycles fail (`make bench-reset-release-late` and its self-test). Sign-off's
bench runs the sweep inside `test=core_reset` (`+release_sweep`), and a fault that takes the hold out
must fail it. `make check-reset-lag` measures, on each routed top, the lag of the request level behind
the reset pin that the three cycles cover ([doc/verification.rst](doc/verification.rst), section
Release 1.5).

**Release 1.5 is signed off at every level that it changes.** The recorded whole sign-offs of the
three mended tops gave SIGNOFF PASS with 32 checks passed each: `nrt_top_eco3` and `nrt_top_4k` on
2026-12-27 and `nrt_top_1150` on 2026-12-28 ([runs/release_1.5.rst](runs/release_1.5.rst), figures in
`runs/signoff.csv`), each with its faults caught, the mend's among them. The shards, which do not change,
gave SIGNOFF PASS in runs of the same layouts beside them. Every own check passed on the three blocks
(`make own-checks`, `make own-checks-1150`, `make own-checks-4k`), flat timing included, and a clean
checkout of commit 7a1b727 rebuilt the three mended tops' final DEFs byte for byte. The release run,
one `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7` on a clean checkout of commit 6cd63f2 with an
empty home folder, built all nine configurations from the RTL to GDS and gave SIGNOFF PASS with the
release bars for `nrt_shard` (30 passed), `nrt_top` (31), `nrt_top_eco1`, `nrt_top_eco2` and
`nrt_top_eco3` (33 each), `nrt_shard_1150` (30), `nrt_top_1150` (33), `nrt_shard_4k` (30) and
`nrt_top_4k` (33), with `rebuilt`, `record` and `lock` passing for all nine and every own check passing
on the three mended blocks, in 265 min 14 s; every final DEF it built equals the signed-off one
([runs/release_1.5.rst](runs/release_1.5.rst), section Release run).

| target | 1.06 GHz block (`nrt_top_eco3`) | 1.15 GHz grade (`nrt_top_1150`) | 4K derivative (`nrt_top_4k`) | run |
| --- | --- | --- | --- | --- |
| a write taken before `rst_core_n` rises never clears `core_reset_seen` | 0 of 129 trials clear it at 943 ps, none with late synchronizers | the same runs at 870 ps: 0 of 128 | the bench at 1,024 entries passes the sweep | `make bench-reset-release`, `-late`; sign-off `bench` (`test=core_reset +release_sweep`) |
| request lag under one period, window under 4 ns | 11.1 to 160.3 ps, window ends at 3.76 ns | 0.4 to 150.8 ps, window ends at 3.48 ns | -40.3 to 104.7 ps, window ends at 3.81 ns | `make check-reset-lag` (slow and fast) |
| setup at SS with OCV | top +12.6 ps, flat +3.6 ps | top +19.6 ps, flat +19.5 ps | top +34.0 ps, flat +22.7 ps | whole sign-off; flat timing |
| hold at SS and FF | top +7.9 ps, flat +7.9 ps | top +12.9 ps, flat +12.9 ps | top +9.9 ps, flat +14.7 ps | as above |
| metal-only: no cell added, removed, moved or resized | 0 each, 21 nets routed again (goal 40); masks M1 to M6, V1 to V5 | 0 each, 27 nets; masks M1 to M5, V1 to V4 | 0 each, 26 nets; masks M1 to M7, V1 to V6 | sign-off `frozen`, `goals`; `make check-mask-layers` |
| static IR drop, summed | 1.446% VDD, 1.285% VSS | 1.550% VDD, 1.389% VSS | 1.270% VDD, 1.144% VSS | sign-off `ir`, `make check-ir` |
| SLVT at most 32% | 8.03% | 11.25% | 5.05% | `make check-slvt` |
| chains | 7,011 bits shifted, 28 spare flops off the chains | chains 0 to 7: 493 to 495 flops | chains 0 to 7: 493 to 495 flops | `make scan-shift`, `make check-scan-balance` |
| coverage, mutants, faults | 100%; 29/30 and 19/20; 4 of 4 | 100%; 29/30 and 19/20; 4 of 4 | 100%; 29/30 and 19/20; 6 of 6 | sign-off `coverage`, `mutants`, `faults` |
| lookup rate, latency | 1.0604 G/s, 11 cycles | 1.1494 G/s, 11 cycles | 1.0604 G/s, 11 cycles | sign-off `bench` |
| DRC and LVS | clean | clean | clean | sign-off `drc`, `lvs` |

What release 1.5 gave away: the 1.06 GHz block's worst hold falls from +10.3 to +7.9 ps, on the mend's
own path from `reset_tail[1]` to `reset_tail[2]`, whose registers take the clock leaves of their scan
neighbors and so sit on two leaves. Flat setup of the 1.06 GHz block falls from +4.9 to +3.6 ps.

What release 1.5 leaves open: sign-off's bench and gate simulations have no delays, so the late
synchronizers are shown by the project's own runs only; in the grade the ECO's solver did not end on
117 endpoints of header assembly, and neither did sign-off's equivalence check against the grade's
synthesis of the mended RTL, so the grade's `equiv` compares its final netlist with its own synthesis of
release 1.2's RTL carrying the ECO's patch, and its `rtl` check holds it to the mended RTL (55 of 7,043
compare points on 20,000 random cycles, as sign-off notes); `ID` is unchanged, so software cannot tell
release 1.5 from the earlier releases by a register. The items of releases
1.2 to 1.4 below hold for release 1.5 too.

## Release 1.4: the 4K derivative

Release 1.4 adds a derivative of the block for a smaller chip: release 1.2's function with 1,024
entries per shard (4,096 neighbors), one lookup per cycle at `clk_core` 943 ps, with four 256x128
memories in each shard and 20 memories in all, in an outline of its own. It is built from release
1.2's sources with the define `NRT_ENTRIES_PER_SHARD=1024` and no other change of the RTL, by the
same rules and scripts with the settings of `flow/derivative_4k.mk` (`make NRT_GRADE=4k ...`), as
two levels of its own, `nrt_shard_4k` and `nrt_top_4k`. The shard is 129.6 x 95.04 um, with its
two memory pairs at the outer edge and the logic band beside them at the station's side, and the die
302.4 x 241.92 um (1.25:1), with 17.28 um strips. Each edge keeps release 1.0's pipe pins in release
1.0's order, spread over the whole edge, and the port registers stand in bands of the strip beside
their pins. The specification's section Release 1.4 derives the outline, the shard's budgets and
the port registers' clock; the integration notes' section The 4K derivative says what the chip sees
as the same and what differs. Releases 1.0 to 1.3 build the same databases as before: a clean
checkout of commit 365a743 rebuilt the six final DEFs of release 1.3's release run byte for byte,
and on commit 7e1a1eb the two tops whose placement scripts changed again placed to the same
databases.

<img src="doc/images/nrt_top_4k.png" alt="nrt_top of the 4K derivative, routed" width="360">

**Both levels of the derivative are signed off.** Its bench is release 1.2's testbench with the
derivative's correction (`tb/nrt_tb_4k.patch`, applied to the derivative's copy only): release 1.2's
`test=hotspot` wrote the target of its last part, 0x0466, for the 2,048-entry layout, beyond a
1,024-entry table, where the block refuses it as specified. The correction composes that test's
indices from the memory field, and its `+scan_clear` part of `test=core_reset` checks that a core
reset in `scan_mode` leaves the memories' rows, which catches two mutants that release 1.2's runs
miss at 1,024 entries. At 2,048 entries the corrected bench runs release 1.2's twelve runs line for
line as before (`make bench-4k-correction`, a landing target). The recorded whole sign-offs gave
SIGNOFF PASS: shard run 4 with 29 passed, top run 5 with 31 passed and all five faults caught
([runs/g4k/04_signoff.rst](runs/g4k/04_signoff.rst)); the cause, the correction and the survivors are in
[doc/verification.rst](doc/verification.rst), section The 4K derivative.

Release 1.4 is signed off. One `make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=7` on a clean
checkout of commit 6cea2d1, with an empty home folder, built all eight configurations from the RTL
to GDS and gave SIGNOFF PASS with the release bars for `nrt_shard` (30 passed), `nrt_top` (31),
`nrt_top_eco1` (33), `nrt_top_eco2` (33), `nrt_shard_1150` (30), `nrt_top_1150` (32), `nrt_shard_4k`
(30) and `nrt_top_4k` (32), with `rebuilt`, `record` and `lock` passing for all eight, and every own
check passed on release 1.2's block, the grade and the derivative, in 193 min 52 s
([runs/release_1.4.rst](runs/release_1.4.rst)). Every final DEF it built equals the one signed off in
the working tree. `signoff/pending` is empty and removed.

| target (derivative's limits) | release 1.2 | 4K derivative | run |
| --- | --- | --- | --- |
| lookup rate, one per cycle | 1.0604 G/s | 1.0604 G/s | bench run `test=workload` |
| fixed latency, at most 14 cycles | 11 | 11 | bench run `test=latency` |
| function at 1,024 entries | | 12 of 12 runs pass; gate simulation 24 of 24 at each level | whole sign-off of each level |
| coverage, mutants | 100%; top 29/30, 19/20, shard 26/30, 18/20 | 100%; top 29/30, 19/20, shard 26/30, 18/20 | sign-off `coverage`, `mutants` |
| setup at SS with OCV | shard +62.4 ps, top +12.6 ps, flat +4.9 ps | shard +41.0 ps, top +33.1 ps, flat +22.7 ps | whole sign-off; `make own-checks-4k` |
| hold at SS and FF | shard +20.5 ps, top +10.3 ps, flat +11.5 ps | shard +22.3 ps, top +9.4 ps, flat +14.7 ps | as above |
| scan shift at 100 MHz | flat +121.2 ps | flat +148.5 ps; all nine chains shifted | as above |
| pipe budgets, 65% of the period | thinnest model slack 23.5 ps | thinnest model slack 72.4 ps (pipe 3 inputs) | `make own-checks-4k` (block model) |
| static IR drop 2.5% per rail | 1.45% VDD, 1.29% VSS summed | 1.27% VDD, 1.14% VSS summed | sign-off `ir`, `make own-checks-4k` |
| SLVT at most 32% of cells | 8.0% of the block | 5.1% (shard 1.0%, top 11.5%) | `make own-checks-4k` |
| shard outline at most 13,200 um2, 52% utilization | 22,992 um2, 51.8% placed | 12,317 um2, 50.0% placed, 51.7% routed | sign-off `goals`, floorplan check |
| die at most 76,000 um2, 1.2 to 1.6 | 119,290 um2, 1.38 | 73,157 um2, 1.25 | sign-off `goals` |
| channels at most 12 um | 8.66 um | 8.66 um | floorplan check |
| chains within 1% | 489 to 522 flops | 493 to 495 flops | `make own-checks-4k` |
| cells (estimates) | 2,915 and 5,158 synthesized | 2,330 and 5,246 synthesized; 5,794 and 14,621 placed | sign-off `size` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |

The figures come from the whole sign-off runs of the derivative's final layouts (shard run 3 and top
run 4, 2026-12-27, recorded in `runs/signoff.csv` at commit 7e1a1eb; shard run 4 and top run 5 on the
corrected bench, at commit 264e467, wrote the same figures) and from `make own-checks-4k` on the same
layouts ([runs/g4k/02_signoff.rst](runs/g4k/02_signoff.rst)); the coverage and mutant figures come from
runs 4 and 5 ([runs/g4k/04_signoff.rst](runs/g4k/04_signoff.rst)). The layout runs that set the
floorplan, the pins and the clocks are in [runs/g4k/01_layout.rst](runs/g4k/01_layout.rst). A clean
checkout rebuilt the derivative and ran `make signoff-4k` ([runs/g4k/03_clean_run.rst](runs/g4k/03_clean_run.rst)).

What the derivative leaves open: the mutant survivors that no stimulus at the pins can show (shard
4, 12, 22, 27, 95 and 97, top 20 and 102, each with its reason in the verification document);
release 1.2's random run at seed 1, which sign-off's twelve-run list leaves out and `make bench-1024`
runs in the simulator; and the `+scan_clear` check, which looks at the memories in `scan_mode`
with `scan_en` low only, since no run of the bench shifts.

## Release 1.3: the 1.15 GHz speed grade

Release 1.3 adds a faster speed grade of the block: release 1.2's function, one lookup per cycle at
`clk_core` 870 ps (1.149 G lookups/s), built from the same sources as two levels of its own,
`nrt_shard_1150` and `nrt_top_1150`, beside the 1.06 GHz block, which is built and signed off as
before. `make NRT_GRADE=1150 ...` runs the same rules and scripts with the grade's settings
(`flow/grade_1150.mk`). The grade drops into the 1.06 GHz block's place on the chip: the same outline,
block LEF and pipe pin orders (byte for byte), ports, register map, latency and scan ports. Its shard
budgets were derived again at 870 ps from flat timing, each shard's clock is set from its own paths
across the boundary, and no RTL change or timing exception was needed
([runs/g1150/02_layout.rst](runs/g1150/02_layout.rst)). The routed grade is in
[doc/images/nrt_top_1150.png](doc/images/nrt_top_1150.png) and
[doc/images/nrt_shard_1150.png](doc/images/nrt_shard_1150.png); the integration notes, section
The 1.15 GHz grade, say what the chip sees as the same and what differs.

Both levels of the grade are signed off, and flat timing across both closes at SS and FF. One
`make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10` on a clean checkout of commit 50371e8, with an
empty home folder, built the shard, release 1.0's top, both ECOs and the grade's two levels to GDS
and gave SIGNOFF PASS for
`nrt_shard` (30 passed), `nrt_top` (31), `nrt_top_eco1` (33), `nrt_top_eco2` (33), `nrt_shard_1150`
(30) and `nrt_top_1150` (32), with `rebuilt`, `record` and `lock` passing for all six and every own
check passing on release 1.2's block and on the grade's, in 135 minutes
([runs/release_1.3.rst](runs/release_1.3.rst), run 3). Every final DEF it built equals the one signed
off in the working tree. Two earlier clean runs, which found two missing prerequisites of the grade's
targets, are in the same record.

| target (grade's limits) | release 1.2 (943 ps) | 1.15 GHz grade (870 ps) | run |
| --- | --- | --- | --- |
| lookup rate, one per cycle | 1.0604 G/s | 1.1494 G/s (goal 1.149) | bench run `test=workload` at the grade's period |
| fixed latency, at most 14 cycles | 11 | 11 | bench run `test=latency` |
| setup at SS with OCV | shard +62.4 ps, top +12.6 ps, flat +4.9 ps | shard +42.6 ps, top +19.7 ps, flat +20.3 ps | whole sign-off of each level; `make own-checks-1150` |
| hold at SS and FF | shard +20.5 ps, top +10.3 ps, flat +11.5 ps | shard +21.7 ps, top +14.6 ps, flat +14.6 ps | as above |
| scan shift at 100 MHz | flat +121.2 ps setup, +11.5 ps hold | flat +137.1 ps, +14.6 ps; all nine chains shifted | as above; `make scan-shift` |
| pipe budgets, 65% of the period | 615 ps; thinnest model slack 23.5 ps | 565.5 ps; thinnest model slack 29.2 ps | `make handoff-grade-arcs` |
| static IR drop 2.5% per rail (0.5% shard, 2.0% top) | 1.45% VDD, 1.29% VSS summed | 1.55% VDD, 1.39% VSS summed, memories at 3.26 and 2.17 mW | sign-off `ir`, `make check-ir` |
| SLVT at most 32% of cells | 8.0% of the block | 11.3% (shard 8.3%, top 18.0%) | `make check-slvt` |
| outline, drop-in | 406.08 x 293.76 um | the same; LEF and pin orders equal release 1.0's | `make own-checks-1150`, sign-off `rebuilt` |
| shard outline and utilization 52% | 22,992 um2, 52.8% routed | the same outline, 52.9% routed | shard sign-off, `make own-checks-1150` |
| chains balanced within 1% | 489 to 522 flops (chains 0 to 7) | 493 to 495 flops; chain 8 holds the 87 `clk_mgmt` flops alone | `make check-scan-balance` |
| cells (estimate 18,000 a shard, 10,000 top) | 2,915 and 5,158 synthesized; 6,522 and 11,766 placed | 2,897 and 5,306 synthesized; 6,967 and 12,273 placed | sign-off `size`, `make check-slvt` |
| coverage, mutants | 100%; top 29/30, 19/20, shard 26/30, 18/20 | 100%; top 29/30, 19/20, shard 26/30, 18/20 | sign-off `coverage`, `mutants` |
| DRC and LVS | clean | clean | sign-off `drc`, `lvs` |

The figures come from the whole sign-off runs of the grade (shard run 1 and top run 1, recorded in
`runs/signoff.csv` at commit 4d44805) and from `make own-checks-1150` on the same layouts
([runs/g1150/03_signoff.rst](runs/g1150/03_signoff.rst)). Release 1.2's layouts timed at 870 ps had
missed by 54.6 ps in flat timing ([runs/g1150/01_retime_release_1.2.rst](runs/g1150/01_retime_release_1.2.rst)).
Figures that rest on the memories' typical-only timing view or on their stated power are estimates.

What the grade leaves open: chain 8 holds the 87 `clk_mgmt` flops alone, since no chain mixes
clocks, so only the eight `clk_core` chains are balanced; at 943 ps the grade's timing and drop were run
(`make retime-1150-943`: shard +63.2 ps, top +43.2 ps, flat +43.8 ps setup, hold unchanged, summed
drop 1.431% VDD, [runs/g1150/04_timing_at_943.rst](runs/g1150/04_timing_at_943.rst)), not its bench; and the
release 1.2 items below (mutant survivors, counter saturation, memory abstracts) hold for the grade too.

## Release 1.2

Release 1.2 adds `IF_CAPTURE.overrun` (bit 30), set by a failing lookup that finds the capture
already valid and cleared with it, so that software can tell whether failures were lost behind the
captured one, and moves `ID` to 0x4E52_5403. It is a metal-only ECO on release 1.1's routed top
([runs/top/12_eco2.rst](runs/top/12_eco2.rst)): every cell of release 1.1, fill and spares
included, keeps its master and its place. The patch is synthesized onto release 1.1's spare kinds
and takes 12 spare gates and one spare scan flop, all from the two groups by the register block,
which leaves 115 of the 128 spares. The router took up only the 31 nets that the change touches,
with every other net held, and routed them on M2 to M4. Against release 1.1's GDS, M1 to M7 and
V1 to V6 change, and no layer below M1 and none of V7, M8, V8 and M9 (`make check-mask-layers`).
The RTL and testbench changes are patches in `eco/nrt_top_eco2/`, applied after release 1.1's,
and `make` builds release 1.0's top and release 1.1's ECO first. No pin moved, and the block's LEF
and pin orders equal release 1.0's byte for byte. The shard is release 1.0's.

Every level is signed off, and flat timing across both levels closes at SS and FF. The figures
below come from the whole sign-off runs of the final layouts (shard run 10 and release 1.2's run
1), recorded in `runs/signoff.csv` at commit 50ffbe6, and from the project's own checks on the same
layouts (`make own-checks`). The release run,
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit de6b4ff, rebuilt the shard,
release 1.0's top and both ECOs, gave SIGNOFF PASS for `nrt_shard`, `nrt_top`, `nrt_top_eco1` and
`nrt_top_eco2` with nothing open, and every own check passed, in 72 minutes
([runs/release_1.2.rst](runs/release_1.2.rst)). Figures that rest on the memories' typical-only
timing view or on their stated power are estimates.

| target (requirements) | measured, release 1.2 | run |
| --- | --- | --- |
| one lookup per cycle, 1.06 G lookups/s | 1.0604 lookups per ns | bench run `test=workload` |
| fixed latency, at most 14 cycles, every pipe and shard | 11 cycles for all 16 pipe-shard pairs | bench run `test=latency` |
| setup at SS with OCV, clock 943 ps | shard +62.4 ps, top +12.6 ps (release 1.1: +12.5), flat +4.9 ps (+4.9) | whole sign-off of each level; `make check-flat-timing` |
| hold at SS and FF | shard +20.5 ps, top +10.3 ps (+10.3), flat +11.5 ps at FF (+11.5) | as above |
| scan shift at 100 MHz | flat setup +121.2 ps (+150.3), hold +11.5 ps; every level passes `shift`; chain 0 now 491 flops | as above; `make scan-shift` |
| pipe budgets 615 ps, management 2.0 ns, scan 50%, uncertainty 28/8 ps | constraints pass sign-off's `sdc`, `constrained` and `clocks`; block model arcs within 1.2 ps of flat timing and within 0.2 ps of release 1.1's; hand-off SDC within 0.298 ps of sign-off, inside its derived bound | whole sign-off; `make handoff-arcs`, `make handoff-release-arcs`, `make handoff-sdc-check` |
| shard budgets hold in all four positions | every shard pin positive in flat timing in R0, MX, R180 and MY | [doc/shard_pins.rst](doc/shard_pins.rst) |
| partition utilization 52% | 51.8% placed (the outline is sized there), 52.8% routed | `make check-floorplan-shard`, shard sign-off |
| plain channels 12 um at most | 8.66 um between the shards of each pair | `make check-floorplan-top` |
| die aspect 1.2 to 1.6, wider than tall | 406.08 x 293.76 um, 1.38 | sign-off goal `die_aspect` |
| outline frozen with the RTL | shard 22,992 um2, top 119,290 um2, within their goals | sign-off `goals` |
| SLVT at most 32% of cells | shard 2.7%, top 19.8%, whole block 8.0% | `make check-slvt` |
| layers: shard M1 to M6, top M1 to M7, M8 and M9 power | held | sign-off `routing` |
| static IR drop 2.5% per rail (0.5% shard, 2.0% top) | shard 0.14% and 0.13%, top 1.31% and 1.16%, summed 1.45% (VDD) and 1.29% (VSS) | sign-off `ir`, `make check-ir` |
| cells (estimate 82,000; 18,000 a shard, 10,000 top) | 2,915 a shard and 5,158 at the top synthesized; 6,522 and 11,766 placed, 37,854 in all | sign-off `size`, `make check-slvt`; the specification, section Size |
| coverage 90% of lines and branches | 100% of lines and branches at every level | sign-off `coverage` |
| DRC and LVS | no marker beyond the stock blocks' rules, LVS clean | sign-off `drc`, `lvs` |
| metal-only ECO: no cell added, removed, moved or resized; ports, pins, pin order, outline, placement and base layers frozen | 0 cells added, removed, moved or resized, 0 frozen changes, 31 nets routed again (goal 40); base layers and V7 to M9 unchanged | sign-off `frozen`, `goals` of `nrt_top_eco2`; `make check-mask-layers` |

Also measured on release 1.2: scan shift through all nine chains (7,002 bits) and both of the
shard's (1,116 bits), the four-state reset run on the RTL and on the routed netlists with no
unknown control output (`make xcheck`, `make xcheck-netlist`), the directed run `test=if_overrun`
and three faults of the new logic that the bench must catch, and mutants caught 29 of 30 and 19 of
20 at the top, 26 of 30 and 18 of 20 in the shard.

What release 1.2 gave away: the management read data register's one-period crossing bound, the
worst setup of the shift mode, fell from +150.3 ps to +121.2 ps in flat timing (+152.3 to +137.8 ps
in the top's sign-off). The overrun logic reads the address decoder that every read path passes,
which gained two loads at the spares and was routed again on M2 to M4. Bit 0's read path gained
28 ps, since its bypassed gate left it. The four thinnest figures of release 1.1 moved by at most
0.1 ps.

Still open, and not a sign-off item: the mutant survivors that no port can show (top 20 and
103, shard 5, 13, 19, 25, 96 and 98, reasons in `doc/verification.rst`), the 32-bit counters'
saturation, which no run reaches, the memories, which are the kit's abstracts with typical-only
timing and no layout, and release 1.2's configuration, which runs eleven of release 1.1's twelve
bench runs and the new one (sign-off takes twelve runs of one bench; the second random seed passed
on release 1.2's sources by hand and still runs in release 1.1's configuration).

## Release 1.1

Release 1.1 added the register `IF_CAPTURE` (0x0009), which keeps the pipe and egress interface
of the first lookup whose interface row fails its parity until software clears it, and moved `ID`
to 0x4E52_5402. It is a functional ECO on release 1.0's routed top
([runs/top/10_eco1.rst](runs/top/10_eco1.rst)), which added 149 gates and 33 registers and 136
spare cells, removed 114 gates, moved no cell of release 1.0 and routed 685 nets again. Its release
run, `make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit ab09eb7, passed
([runs/release_1.1.rst](runs/release_1.1.rst)). Its top is still built and signed off
(`signoff/nrt_top_eco1.toml`), and `make handoff-1.1` builds its views.

## Release 1.0

Release 1.0 signed off both levels with flat timing closed at SS and FF. Its release run,
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit 4277ab2, passed at both
levels ([runs/release_1.0.rst](runs/release_1.0.rst)). Its top is still built and signed off
(`signoff/nrt_top.toml`), and `make handoff-1.0` builds its views. The RTL was frozen at commit
6db6783.

## Documents

| document | contents |
| --- | --- |
| [doc/plan.rst](doc/plan.rst) | the specification: pipeline, formats, ring, resets, floorplan, clocking, power, scan and size |
| [doc/interface.rst](doc/interface.rst) | every port and register, and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the test or run that covers each |
| [doc/verification.rst](doc/verification.rst) | the bench runs, mutants and what is not covered |
| [doc/integration.rst](doc/integration.rst) | what chip integration needs: views, clocks, resets, power, test |
| [doc/shard_pins.rst](doc/shard_pins.rst) | every shard pin's budget beside its flat slack in the four positions |
| [doc/pin_order.rst](doc/pin_order.rst) | the pipe pin orders, written from the floorplan |
| [handoff/](handoff/), [handoff/1150/](handoff/1150/), [handoff/4k/](handoff/4k/) | the committed views of release 1.5's 1.06 GHz block, 1.15 GHz grade and 4K derivative: block LEF and Liberty, shard abstract, pipe pin orders; release 1.2's Liberty views are kept in [handoff/1.2/](handoff/1.2/) |
| [eco/nrt_top_eco1/](eco/nrt_top_eco1/), [eco/nrt_top_eco2/](eco/nrt_top_eco2/), [eco/nrt_top_eco3/](eco/nrt_top_eco3/) | the RTL and testbench changes of releases 1.1, 1.2 and 1.5, as patches to the released sources, applied in that order |
| [runs/](runs/) | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the sign-off command `signoff` and the installed synthesis, place and
route, simulation and equivalence tools, OpenROAD-flow-scripts in `$FLOW_HOME` and the
ASAP7 kit. [tools/README.rst](tools/README.rst) names the tools, their versions and which
one runs each step.

| command | what it does |
| --- | --- |
| `make ci` | the test command, in three lanes side by side: functional sign-off (bench, mutants, coverage) of the shard, the top and release 1.5's ECO, the 1,024-entry bench runs of release 1.5's sources with their self-test, the bridge mend's directed run at both periods, with late synchronizer models, and their self-tests, the comparison at 2,048 entries of release 1.2's testbench with the derivative's correction and its self-test, the shard through placement with its equivalence check, the early sign-off of both levels, the floorplan check with its self-test, and for the 1.15 GHz grade and the 4K derivative the lock and design groups of both levels and each shard through global placement with the early sign-off and equivalence; release 1.1's sources are locked, and its function groups run in its whole sign-off under `make signoff`; the grade's function runs (release 1.2's bench at 870 ps) and the derivative's (at 1,024 entries) run in `make signoff-1150` and `make signoff-4k`, and `make bench-1024` keeps the simulator's runs at 1,024 entries, among them the random run that the derivative's sign-off list leaves out. On a clean clone of commit 2181e0a with an empty home folder, `.ci/run` passed 23 targets in 12 min 31 s (751 s), run alone; release 1.4's landing took 10 min 24 s for 18 targets |
| `make signoff` | rebuilds the shard, release 1.0's top and the ECOs of releases 1.1, 1.2 and 1.5 to GDS, runs the whole sign-off of `nrt_shard`, `nrt_top`, `nrt_top_eco1`, `nrt_top_eco2` and `nrt_top_eco3`, and the project's own checks on release 1.5's 1.06 GHz block, then `make signoff-1150`; `make signoff-4k` runs beside them, into `build/signoff/signoff-4k.log`; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make signoff-1150` | the 1.15 GHz grade alone: its shard and top built to GDS from release 1.2's sources with release 1.5's ECO on its top, their whole sign-off (`nrt_shard_1150`, `nrt_top_1150`) and every own check on the grade (`make own-checks-1150`) |
| `make signoff-4k` | the 4K derivative alone: its shard and top built to GDS at 1,024 entries with release 1.5's ECO on its top, their whole sign-off (`nrt_shard_4k`, `nrt_top_4k`) and every own check on the derivative (`make own-checks-4k`) |
| `make handoff-4k`, `make handoff-views-4k`, `make budgets-4k` | the derivative's hand-off views in `build/g4k/handoff/`, its LEF, Liberty and pin orders copied into `handoff/4k/`, and the split of every cross-level path from which its shard budgets come |
| `make handoff-1150`, `make handoff-views-1150` | the grade's hand-off views in `build/g1150/handoff/`, and its LEF, Liberty and pin orders copied into `handoff/1150/` |
| `make retime-1.2-1150`, `make retime-1150-943`, `make budgets-1150`, `make handoff-grade-arcs` | release 1.2's layouts timed at 870 ps; the grade's layouts timed at 943 ps against the 1.06 GHz block's constraints; the split of every cross-level path between shard and top, from which the grade's shard budgets come; the grade's block model beside release 1.2's |
| `make gds-eco1`, `make gds-eco2`, `make picture-eco2` | the ECO of release 1.1 on release 1.0's routed top, the metal-only ECO of release 1.2 on release 1.1's, and the picture of the spares it used |
| `make gds-eco3`, `make picture-eco3` | release 1.5's metal-only ECO on release 1.2's routed top, or with `NRT_GRADE=1150` or `NRT_GRADE=4k` on the grade's or the derivative's own routed top, and the picture of the spares it used |
| `make own-checks` | SLVT share, summed IR drop, clock-path slew, flat timing, four-state reset runs, scan shift, the block model against flat timing, the pipe pin orders, the views against release 1.0's, the hand-off SDC against sign-off, release 1.5's masks against release 1.2's, and the request lag at the bridge's synchronizers (`make check-reset-lag`) |
| `make handoff`, `make handoff-1.2`, `make handoff-1.1`, `make handoff-1.0` | the hand-off views of release 1.5's 1.06 GHz block in `build/handoff/` (GDS, flat netlist, LEF, Liberty per corner, SPEF, SDC, pin orders), or release 1.2's, 1.1's and 1.0's in `build/handoff_1.2/`, `build/handoff_1.1/` and `build/handoff_1.0/` |
| `make handoff-views` | copies release 1.5's LEF, Liberty and pin order views of the 1.06 GHz block into `handoff/` |
| `make handoff-release-arcs` | the block model's worst arcs of releases 1.1 and 1.2 side by side |
| `make check-selftest`, `make handoff-selftest` | each own check seen to fail on a bad input |

Each stage of the flow starts from the saved database of the stage before and runs again
only when the content of its inputs changes. `build/` holds every generated file and is
never committed.
