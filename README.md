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

![nrt_top, routed](doc/images/nrt_top.png)

The routed top: the four shards (R0, MX, R180 and MY, stations facing the centre), the
spine with the interface memories and header assembly, and the edge strips with the pipe
port registers.

## Targets and results

Both levels reached GDS and ran the whole sign-off. The shard partition is signed off
(SIGNOFF PASS, whole run 6 of `runs/shard/03_signoff.rst`, on the layout of commit
79c0e8a). The top is **not signed off**: its last whole run (run 4 of
`runs/top/02_signoff.rst`, commit 6c49000) passed 27 checks and left three, which stand
in `signoff/pending` with their figures. Flat timing across both levels has not yet run
on the final layouts. Figures that rest on the memories' typical-only timing view or on
their stated power are estimates.

| target (requirements) | measured | run |
| --- | --- | --- |
| one lookup per cycle, 1.06 G lookups/s | 1.0604 lookups per ns over 4,400 cycles | bench run `test=workload` |
| fixed latency, at most 14 cycles, every pipe and shard | 11 cycles for all 16 pipe-shard pairs | bench run `test=latency` |
| setup at SS with OCV, clock 943 ps | shard +51.6 ps; top -8.2 ps (3 endpoints, scan input in `func`) | whole sign-off of each level |
| hold at SS and FF | shard +23.0 ps; top +14.2 ps | whole sign-off of each level |
| pipe budgets 615 ps, management 2.0 ns, scan 50%, uncertainty 28/8 ps | constraints pass sign-off's `sdc` and `constrained`; port registers within 39 ps of the mean clock (47 allowed) | whole sign-off of the top |
| partition utilization 52% | 51.8% placed (the outline is sized there), 52.8% after the tree and hold repair | `make check-floorplan-shard`, shard sign-off |
| plain channels 12 um at most | 8.66 um | `make check-floorplan-top` |
| die aspect 1.2 to 1.6, wider than tall | 406.08 x 293.76 um, 1.38 | top sign-off goal `die_aspect` |
| SLVT at most 32% of cells | shard 2.9%, top 7.3% (placed), whole block 4.0% | `make check-slvt` |
| layers: shard M1 to M6, top M1 to M7, M8 and M9 power | held | sign-off `routing` at both levels |
| static IR drop 2.5% per rail (0.5% shard, 2.0% top) | shard 0.18% (VSS), top 1.31% | sign-off `ir` at both levels |
| cells (estimate 82,000, 18,000 a shard, 10,000 top) | 6,812 placed a shard and 14,406 at the top, 41,654 in all; 2,915 and 5,127 synthesized | sign-off `placement` and `size` |
| coverage 90% of lines and branches | 100% of lines and branches at both levels | sign-off `coverage` |
| DRC and LVS | no marker beyond the stock blocks' rules, LVS clean, at both levels | sign-off `drc`, `lvs` |

Still open: the top's setup miss on `scan_in` into the shards in the functional mode, the
reset bypass that synthesis built with a path from the raw reset pin to the registers
(`crossings`), the top's row in `runs/signoff.csv`, and flat timing on the final layouts.
The RTL is not yet frozen.

## Documents

| document | contents |
| --- | --- |
| [doc/plan.rst](doc/plan.rst) | the specification: pipeline, formats, ring, resets, floorplan, clocking, power and scan |
| [doc/interface.rst](doc/interface.rst) | every port and register, and the outcome wherever requests meet |
| [doc/design_review.rst](doc/design_review.rst) | the review findings and the test or run that covers each |
| [doc/verification.rst](doc/verification.rst) | the bench runs, mutants and what is not covered |
| [doc/integration.rst](doc/integration.rst) | what chip integration needs: views, clocks, resets, power, test |
| [doc/pin_order.rst](doc/pin_order.rst) | the pipe pin orders, written from the floorplan |
| [runs/](runs/) | the table of runs and a record of each run that decided something |

## Building and testing

The project needs the sign-off command `signoff` and the installed synthesis, place and
route, simulation and equivalence tools, OpenROAD-flow-scripts in `$FLOW_HOME` and the
ASAP7 kit. [tools/README.rst](tools/README.rst) names the tools, their versions and which
one runs each step.

| command | what it does |
| --- | --- |
| `make ci` | the test command: functional sign-off (bench, mutants, coverage) of both levels, the shard through placement with its equivalence check, the early sign-off of both levels, and the floorplan check with its self-test |
| `make signoff` | rebuilds both levels to GDS, ECOs included, runs the whole sign-off of the shard and then the top, and the project's own checks |
| `make handoff` | the hand-off views in `build/handoff/`: GDS, flat netlist, LEF, Liberty per corner, SPEF, SDC |
| `make own-checks` | SLVT share, summed IR drop, flat timing, four-state reset run, scan shift |

Each stage of the flow starts from the saved database of the stage before and runs again
only when the content of its inputs changes. `build/` holds every generated file and is
never committed.
