# Ucluelet-NRT

Ucluelet-NRT is the cross-pipe neighbor rewrite table of a four-pipe router, built in ASAP7
at 1.06 GHz. Each of four packet pipes sends a 13-bit next-hop index in its own slot, and
11 cycles later gets back a 128-bit rewrite header (destination MAC, source MAC, 802.1Q
tag) and a miss flag, so the block resolves one lookup per cycle. The neighbor table
(2,048 entries per shard, 8,192 in all) is split over four instances of one shard
partition, `nrt_shard`, joined by a bidirectional ring. The top level, `nrt_top`, holds
the pipe ports, the 1,024-entry egress interface table, header assembly and a register
port in its own 200 MHz clock through which software updates both tables in two phases
without delaying a lookup.

<img src="doc/images/nrt_top.png" alt="nrt_top, routed" width="480">

The routed top: the four shards (R0, MX, R180 and MY, stations facing the centre), the
spine with the interface memories and header assembly, and the edge strips with the pipe
port registers. The routed shard is in [doc/images/nrt_shard.png](doc/images/nrt_shard.png).

## Release 1.0

Both levels are signed off, and flat timing across both levels closes at SS and FF. The
figures below come from the whole sign-off runs of the final layouts (shard run 10, top run
10), recorded in `runs/signoff.csv` at commit 4277ab2, and from the project's own checks on
the same layouts (`make own-checks`). The release run, `make signoff SIGNOFF_FLAGS=--release`
on a clean checkout of commit 4277ab2, rebuilt both levels and gave SIGNOFF PASS at both with
nothing open, and every own check passed, in 25 minutes
([runs/release_1.0.rst](runs/release_1.0.rst)). Figures that rest on the memories'
typical-only timing view or on their stated power are estimates.

| target (requirements) | measured | run |
| --- | --- | --- |
| one lookup per cycle, 1.06 G lookups/s | 1.0604 lookups per ns | bench run `test=workload` |
| fixed latency, at most 14 cycles, every pipe and shard | 11 cycles for all 16 pipe-shard pairs | bench run `test=latency` |
| setup at SS with OCV, clock 943 ps | shard +62.4 ps, top +13.2 ps, flat +4.4 ps | whole sign-off of each level; `make check-flat-timing` |
| hold at SS and FF | shard +20.5 ps, top +9.7 ps, flat +11.6 ps (FF) | as above |
| scan shift at 100 MHz | flat setup +247.9 ps, hold +11.6 ps; both levels pass `shift` | as above |
| pipe budgets 615 ps, management 2.0 ns, scan 50%, uncertainty 28/8 ps | constraints pass sign-off's `sdc`, `constrained` and `clocks`; block model arcs within 1.2 ps of flat timing | whole sign-off of the top; `make handoff-arcs` |
| shard budgets hold in all four positions | every shard pin positive in flat timing in R0, MX, R180 and MY | [doc/shard_pins.rst](doc/shard_pins.rst) |
| partition utilization 52% | 51.8% placed (the outline is sized there), 52.8% routed | `make check-floorplan-shard`, shard sign-off |
| plain channels 12 um at most | 8.66 um between the shards of each pair | `make check-floorplan-top` |
| die aspect 1.2 to 1.6, wider than tall | 406.08 x 293.76 um, 1.38 | top sign-off goal `die_aspect` |
| outline frozen with the RTL | shard 22,992 um2 (goal 22,993), top 119,290 um2 (goal 119,291) | sign-off `goals` at both levels |
| SLVT at most 32% of cells | shard 2.7%, top 20.2%, whole block 8.1% | `make check-slvt` |
| layers: shard M1 to M6, top M1 to M7, M8 and M9 power | held | sign-off `routing` at both levels |
| static IR drop 2.5% per rail (0.5% shard, 2.0% top) | shard 0.14% and 0.13%, top 1.31% and 1.16%, summed 1.45% (VDD) and 1.29% (VSS) | sign-off `ir` at both levels, `make check-ir` |
| cells (estimate 82,000; 18,000 a shard, 10,000 top) | 2,915 a shard and 5,129 at the top synthesized; 6,522 and 11,562 placed, 37,650 in all | sign-off `size`, `make check-slvt`; see the specification, section Size |
| coverage 90% of lines and branches | 100% of lines and branches at both levels | sign-off `coverage` |
| DRC and LVS | no marker beyond the stock blocks' rules, LVS clean, at both levels | sign-off `drc`, `lvs` |
| global route without overflow | 0 tracks (2,297 with the platform's reserve) | [runs/top/05_global_route.rst](runs/top/05_global_route.rst) |

Also measured: scan shift through all nine chains of the routed top and both of the
shard (`make scan-shift`, 6,714 and 1,116 bits), the four-state reset run with no unknown
control output (`make xcheck`), the 1,024-entry build's range check (`make bench-1024`),
and mutants caught 29 of 30 and 19 of 20 at the top, 26 of 30 and 18 of 20 in the shard.
The clock-path slew check does not apply, since no constraint limits clock-path slew.

Closed in this release: flat timing across both levels (the shards' clock pins were
balanced to the wrong insertion figure, and after routing are set again by the ECO,
[runs/top/04_flat_timing.rst](runs/top/04_flat_timing.rst)),
the top's global-route overflow, the range check of a 1,024-entry build and the saturation
of `STATUS.wait` (bench runs), the hand-off views, and the size table of the specification.

Still open, and not a sign-off item: the mutant survivors that no port can show (top 20
and 103, shard 5, 13, 19, 25, 96 and 98, reasons in `doc/verification.rst`), the 32-bit
counters' saturation, which no run reaches, and the memories, which are the kit's
abstracts with typical-only timing and no layout.

The RTL was frozen at commit 6db6783. The one later change, the range check of the
1,024-entry build, exists only below 2,048 entries and leaves the synthesized netlists of
both levels byte for byte the same.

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
| [handoff/](handoff/) | the committed views: block LEF and Liberty, shard abstract, pipe pin orders |
| [runs/](runs/) | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the sign-off command `signoff` and the installed synthesis, place and
route, simulation and equivalence tools, OpenROAD-flow-scripts in `$FLOW_HOME` and the
ASAP7 kit. [tools/README.rst](tools/README.rst) names the tools, their versions and which
one runs each step.

| command | what it does |
| --- | --- |
| `make ci` | the test command: functional sign-off (bench, mutants, coverage) of both levels, the 1,024-entry bench runs with their self-test, the shard through placement with its equivalence check, the early sign-off of both levels, and the floorplan check with its self-test |
| `make signoff` | rebuilds both levels to GDS, ECOs included, runs the whole sign-off of the shard and then the top, and the project's own checks; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make own-checks` | SLVT share, summed IR drop, clock-path slew, flat timing, four-state reset run, scan shift, the block model against flat timing, and the pipe pin orders |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, flat netlist, LEF, Liberty per corner, SPEF, SDC, pin orders |
| `make handoff-views` | copies the LEF, Liberty and pin order views into `handoff/` |
| `make check-selftest`, `make handoff-selftest` | each own check seen to fail on a bad input |

Each stage of the flow starts from the saved database of the stage before and runs again
only when the content of its inputs changes. `build/` holds every generated file and is
never committed.
