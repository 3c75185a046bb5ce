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

Both levels reached GDS and ran the whole sign-off. The shard partition is signed off:
SIGNOFF PASS in its whole run 7 (`runs/shard/03_signoff.rst`, layout of commit b04562e).
The top's whole run 6 (`runs/top/02_signoff.rst`, layout of commit 69bad04) passed all 29
of its checks but `record`, which failed only on the pending row that waited for that first
recorded run; the row is gone, and a run that shows the verdict without it has not been
made. The block is **not signed off**: flat timing across both levels, the project's own
script, fails (setup -81.3 ps and hold -26.8 ps at SS in `func`, with 138 drivers left
without parasitics in that session) and stands in `signoff/pending`. Figures that rest on
the memories' typical-only timing view or on their stated power are estimates.

| target (requirements) | measured | run |
| --- | --- | --- |
| one lookup per cycle, 1.06 G lookups/s | 1.0604 lookups per ns over 4,400 cycles | bench run `test=workload` |
| fixed latency, at most 14 cycles, every pipe and shard | 11 cycles for all 16 pipe-shard pairs | bench run `test=latency` |
| setup at SS with OCV, clock 943 ps | shard +52.3 ps; top +4.9 ps (each level on its own); flat -81.3 ps | whole sign-off of each level; `make check-flat-timing` |
| hold at SS and FF | shard +21.8 ps; top +14.7 ps; flat -26.8 ps | whole sign-off of each level; `make check-flat-timing` |
| pipe budgets 615 ps, management 2.0 ns, scan 50%, uncertainty 28/8 ps | constraints pass sign-off's `sdc` and `constrained`; port registers within 31 ps of the mean clock (47 allowed) | whole sign-off of the top |
| partition utilization 52% | 51.8% placed (the outline is sized there), 52.8% after the tree and hold repair | `make check-floorplan-shard`, shard sign-off |
| plain channels 12 um at most | 8.66 um | `make check-floorplan-top` |
| die aspect 1.2 to 1.6, wider than tall | 406.08 x 293.76 um, 1.38 | top sign-off goal `die_aspect` |
| SLVT at most 32% of cells | shard 4.7%, top 13.3%, whole block 7.6% | `make check-slvt` on the final layouts |
| layers: shard M1 to M6, top M1 to M7, M8 and M9 power | held | sign-off `routing` at both levels |
| static IR drop 2.5% per rail (0.5% shard, 2.0% top) | shard 0.15% and 0.16%, top 1.31% and 1.16%, summed 1.46% (VDD) and 1.32% (VSS) | sign-off `ir` at both levels, `make check-ir` |
| cells (estimate 82,000, 18,000 a shard, 10,000 top) | 6,802 placed a shard and 13,822 at the top, 41,030 in all; 2,915 and 5,084 synthesized | sign-off `placement` and `size` |
| coverage 90% of lines and branches | 100% of lines and branches at both levels | sign-off `coverage` |
| DRC and LVS | no marker beyond the stock blocks' rules, LVS clean, at both levels | sign-off `drc`, `lvs` |

Also measured: scan shift through all nine chains of the routed top and both of the
shard (`make scan-shift`, 6,714 and 1,116 bits), the four-state reset run with no unknown
control output (`make xcheck`), and mutants caught 29 of 30 and 19 of 20 at the top. The
clock-path slew check does not apply, since no constraint limits clock-path slew.

Still open: flat timing across both levels (above), a whole run of the top that shows its
verdict with the stale row gone, and the top's global-route overflow, which the detailed
router clears but which has not been analysed.

The RTL is frozen at commit 6db6783 (the reset bypass cell). A later RTL change needs a
reason from a report, a review or a failing test.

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
