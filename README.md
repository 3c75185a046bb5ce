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

The routed top of release 1.1: the four shards (R0, MX, R180 and MY, stations facing the
centre), the spine with the interface memories and header assembly, and the edge strips with
the pipe port registers. The routed shard is in [doc/images/nrt_shard.png](doc/images/nrt_shard.png),
and the cells of release 1.1's ECO in [doc/images/nrt_top_eco1.png](doc/images/nrt_top_eco1.png).

## Release 1.1

Release 1.1 adds the register `IF_CAPTURE` (0x0009), which keeps the pipe and egress interface
of the first lookup whose interface row fails its parity until software clears it, and moves
`ID` to 0x4E52_5402. It is built as a functional ECO on release 1.0's routed top
([runs/top/10_eco1.rst](runs/top/10_eco1.rst)): the RTL and testbench changes are patches in
`eco/nrt_top_eco1/`, the released sources stay as they are, and `make` builds release 1.0's
databases first. The ECO added 149 gates and 33 registers and 136 spare cells, removed 114
gates, moved no cell of release 1.0 and routed 685 nets again. No pin moved, and the block's
LEF and pin orders equal release 1.0's byte for byte. The shard is release 1.0's.

Every level is signed off, and flat timing across both levels closes at SS and FF. The
figures below come from the whole sign-off runs of the final layouts (shard run 10 and the
ECO's run 1), recorded in `runs/signoff.csv` at commit ed67217, and from the project's own
checks on the same layouts (`make own-checks`). The release run,
`make signoff SIGNOFF_FLAGS=--release` on a clean checkout of commit ab09eb7, rebuilt the
shard, release 1.0's top and the ECO, gave SIGNOFF PASS for `nrt_shard`, `nrt_top` and
`nrt_top_eco1` with nothing open, and every own check passed, in 53 minutes
([runs/release_1.1.rst](runs/release_1.1.rst)). Figures that rest on the memories'
typical-only timing view or on their stated power are estimates.

| target (requirements) | measured, release 1.1 | run |
| --- | --- | --- |
| one lookup per cycle, 1.06 G lookups/s | 1.0604 lookups per ns | bench run `test=workload` |
| fixed latency, at most 14 cycles, every pipe and shard | 11 cycles for all 16 pipe-shard pairs | bench run `test=latency` |
| setup at SS with OCV, clock 943 ps | shard +62.4 ps, top +12.5 ps (release 1.0: +13.2), flat +4.9 ps (+4.4) | whole sign-off of each level; `make check-flat-timing` |
| hold at SS and FF | shard +20.5 ps, top +10.3 ps (+9.7), flat +11.5 ps at FF (+11.6) | as above |
| scan shift at 100 MHz | flat setup +150.3 ps, hold +11.5 ps; every level passes `shift`; chain 3 now 522 flops | as above; `make scan-shift` |
| pipe budgets 615 ps, management 2.0 ns, scan 50%, uncertainty 28/8 ps | constraints pass sign-off's `sdc`, `constrained` and `clocks`; block model arcs within 1.2 ps of flat timing; hand-off SDC within 1.00 ps of sign-off | whole sign-off; `make handoff-arcs`, `make handoff-sdc-check` |
| shard budgets hold in all four positions | every shard pin positive in flat timing in R0, MX, R180 and MY | [doc/shard_pins.rst](doc/shard_pins.rst) |
| partition utilization 52% | 51.8% placed (the outline is sized there), 52.8% routed | `make check-floorplan-shard`, shard sign-off |
| plain channels 12 um at most | 8.66 um between the shards of each pair | `make check-floorplan-top` |
| die aspect 1.2 to 1.6, wider than tall | 406.08 x 293.76 um, 1.38 | sign-off goal `die_aspect` |
| outline frozen with the RTL | shard 22,992 um2, top 119,290 um2, within their goals | sign-off `goals` |
| SLVT at most 32% of cells | shard 2.7%, top 19.8%, whole block 8.0% | `make check-slvt` |
| layers: shard M1 to M6, top M1 to M7, M8 and M9 power | held | sign-off `routing` |
| static IR drop 2.5% per rail (0.5% shard, 2.0% top) | shard 0.14% and 0.13%, top 1.31% and 1.16%, summed 1.45% (VDD) and 1.29% (VSS) | sign-off `ir`, `make check-ir` |
| cells (estimate 82,000; 18,000 a shard, 10,000 top) | 2,915 a shard and 5,256 at the top synthesized; 6,522 and 11,766 placed, 37,854 in all | sign-off `size`, `make check-slvt`; the specification, section Size |
| coverage 90% of lines and branches | 100% of lines and branches at every level | sign-off `coverage` |
| DRC and LVS | no marker beyond the stock blocks' rules, LVS clean | sign-off `drc`, `lvs` |
| ECO: frozen ports, pins, pin order, outline and placement | 0 changes but the 114 removed gates, each listed; cells added 318 (goal 350), moved 0, nets routed again 685 (goal 800) | sign-off `frozen`, `goals` of `nrt_top_eco1` |

Also measured on release 1.1: scan shift through all nine chains (7,002 bits) and both of the
shard's (1,116 bits), the four-state reset run on the RTL and on the routed netlists with no
unknown control output (`make xcheck`, `make xcheck-netlist`), the directed run
`test=if_capture` and three faults of the new logic that the bench must catch, and mutants
caught 29 of 30 and 19 of 20 at the top, 26 of 30 and 18 of 20 in the shard.

What release 1.1 gave away: the worst setup of the shift mode, the management read data
register's one-period bound, fell from +247.9 ps to +150.3 ps, because the rebuilt read-back
cones run from the address registers across the spine to the bridge at the north edge. A few
classes of flat timing lost up to 19 ps with more than 100 ps left (the record lists them). The
three thinnest figures of release 1.0 moved by less than 1 ps.

Still open, and not a sign-off item: the mutant survivors that no port can show (top 20 and
103, shard 5, 13, 19, 25, 96 and 98, reasons in `doc/verification.rst`), the 32-bit counters'
saturation, which no run reaches, and the memories, which are the kit's abstracts with
typical-only timing and no layout.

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
| [handoff/](handoff/) | the committed views of release 1.1: block LEF and Liberty, shard abstract, pipe pin orders |
| [eco/nrt_top_eco1/](eco/nrt_top_eco1/) | release 1.1's RTL and testbench changes, as patches to the released sources |
| [runs/](runs/) | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the sign-off command `signoff` and the installed synthesis, place and
route, simulation and equivalence tools, OpenROAD-flow-scripts in `$FLOW_HOME` and the
ASAP7 kit. [tools/README.rst](tools/README.rst) names the tools, their versions and which
one runs each step.

| command | what it does |
| --- | --- |
| `make ci` | the test command: functional sign-off (bench, mutants, coverage) of the shard, the top and release 1.1's ECO, the 1,024-entry bench runs with their self-test, the shard through placement with its equivalence check, the early sign-off of both levels, and the floorplan check with its self-test |
| `make signoff` | rebuilds the shard, release 1.0's top and release 1.1's ECO to GDS, runs the whole sign-off of `nrt_shard`, `nrt_top` and `nrt_top_eco1`, and the project's own checks on release 1.1; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make gds-eco1`, `make picture-eco1` | the ECO alone, on release 1.0's routed top, and the picture of its cells |
| `make own-checks` | SLVT share, summed IR drop, clock-path slew, flat timing, four-state reset runs, scan shift, the block model against flat timing, the pipe pin orders, the views against release 1.0's, and the hand-off SDC against sign-off |
| `make handoff`, `make handoff-1.0` | the hand-off views of release 1.1 in `build/handoff/` (GDS, flat netlist, LEF, Liberty per corner, SPEF, SDC, pin orders), or release 1.0's in `build/handoff_1.0/` |
| `make handoff-views` | copies release 1.1's LEF, Liberty and pin order views into `handoff/` |
| `make handoff-release-arcs` | the block model's worst arcs of both releases side by side |
| `make check-selftest`, `make handoff-selftest` | each own check seen to fail on a bad input |

Each stage of the flow starts from the saved database of the stage before and runs again
only when the content of its inputs changes. `build/` holds every generated file and is
never committed.
