=================
Integration notes
=================

Ucluelet-NRT is delivered as one hard block, ``nrt_top``, 406.08 x 293.76 um, with four copies of
the shard partition ``nrt_shard`` and 36 memories inside it. The chip places the block with its pipe
ports facing the forwarding stages (pipes 0 and 1 west, pipes 2 and 3 east), the management and scan
pins north, and ``clk_core`` and ``rst_core_n`` at the south centre. This page says what the chip gets,
how the views were made, and what the chip must provide around the block. The ports and registers are
specified in the Ucluelet-NRT interface specification, and the readable pin positions are in the
pipe pin orders.

The figures on this page come from the final layouts, as a clean checkout of release 1.0 builds
them, and their whole sign-off runs, the top's run 10 and the shard's run 10, and from
``make handoff-arcs`` and the project's own checks on those layouts, all run on 2026-12-26.


Views
=====

``make handoff`` writes every view into ``build/handoff/``. The LEF, Liberty and pin order files are
built from the routed databases, and ``make handoff-views`` copies them into ``handoff/``, where they
are committed with their generator named in the first line. Sign-off's ``rebuilt`` check, in a whole
run of either level, holds the committed copies equal to the ones built from the layout it signs
off. The GDS, the flat netlist and the parasitics are copied only once each level's sign-off run
was made on the layout files at hand, which ``make handoff`` checks against the checksums in the
run's report. Netlists, GDS and SPEF are never committed.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File
     - Made from
   * - GDS
     - ``nrt_top.gds``
     - The flow's GDS of the routed top, which already holds the routed shard's layout. The hand-off
       checks that each cell of the shard's hierarchy in it has the shapes of the shard's own GDS, and
       that ``nrt_top`` places the shard four times.
   * - Flat netlist
     - ``nrt_top.v``
     - The routed top's netlist followed by the routed shard's module, which appears once and is
       instantiated four times. The memories stay instances of the kit's memory cells.
   * - LEF
     - ``nrt_top.lef`` (committed)
     - The routed top: outline, signal pins, VDD and VSS pins on every M9 strap, and one obstruction
       over the whole outline on each layer from M1 to M9, with a window in front of each row of
       signal pins at the edge.
   * - Liberty
     - ``nrt_top_slow.lib``, ``nrt_top_typical.lib``, ``nrt_top_fast.lib`` (committed)
     - The block timed flat, one router session a corner: both netlists and their parasitics as
       sign-off's ``parasitics`` check writes them, the shard's read into each instance, and the
       functional constraints without ``set_driving_cell``. The shards' own timing views are not
       used.
   * - SPEF
     - ``nrt_top_<corner>.spef``, ``nrt_shard_<corner>.spef``
     - Each level's sign-off extraction. The kit has one set of extraction rules, so the three corners
       hold the same parasitics. The shard's file goes into each of ``u_shard0`` to ``u_shard3``.
   * - SDC
     - ``nrt_top.func.sdc``, ``nrt_top.shift.sdc``, ``nrt_shard.func.sdc``, ``nrt_shard.shift.sdc``
     - The constraints of each mode and level as signed off.
   * - Partition abstract
     - ``nrt_shard.lef``, ``nrt_shard_<corner>.lib`` (committed)
     - The shard's abstract as the top was built with (``make abstract-shard``), with the shard's port
       budgets in its constraints. The chip needs it only to rebuild the top hierarchically.
   * - Pin orders
     - ``nrt_top_pin_order.csv`` (committed)
     - The routed top: pin, edge, order counted outward from the spine, x and y of the pin centre in
       um, and layer, for all 580 pipe pins. ``make check-pin-order`` holds it to the table that the
       floorplan places the pins from.

Three properties of the views need care in the chip's flow.

* The memories are the kit's ``fakeram_256x128`` and ``fakeram_256x64`` abstracts, whose GDS cells
  are empty. Real memories with the same footprint, pins and timing must replace them. Every memory
  timing figure, and every power figure that includes the memories, is an estimate.
* The LEF obstructs each layer over the whole outline except a window, 0.1 um wider and deeper than
  the pins, in front of each row of signal pins at the edge, as the top does for the shard. The
  supply pins on the M9 straps lie under the M9 obstruction; the chip connects its bumps to them.
* In the GDS each standard cell of the shard's hierarchy holds every shape twice, because the merge
  adds the shard's copy of a cell to the top's cell of the same name. The two copies are identical,
  and the block passed DRC and LVS with them.

The SDC files place their port budgets with ``at_mean_arrival``, a procedure that the sign-off
command provides, against the register nearest the mean clock arrival of the layout. A chip flow
without it gives the same budgets as plain numbers against the mean arrivals listed under Clocks.


Clocks
======

=============  ===========  ===================  ======================================
Clock          Period       Pin                  Domain
=============  ===========  ===================  ======================================
``clk_core``   943 ps       south centre, M5     lookups, tables, registers
``clk_mgmt``   5 ns         north, M5            the management port's side of the bridge
=============  ===========  ===================  ======================================

The two clocks are asynchronous, and the block synchronizes everything between them. In scan shift
both run at 10 ns with ``scan_en`` high.

Each pipe port has 615 ps outside the block in each direction, 65% of the period. The budget counts
from the mean clock arrival at the registers, as the top's sign-off measures it, which is the mean
over the top's own ``clk_core`` registers. The Liberty model carries the clock insertion in its arcs:
its setup and hold arcs at the inputs and its clock to output arcs count from the ``clk_core`` pin
through the block's tree. The chip therefore times its forwarding stages against the model with its
own clock edge at the block's pin, and the 615 ps are met when the model's arcs meet the budget
placed at the mean arrival below. The management port has 2.0 ns outside in each direction, counted
in the same way from the mean over the top's ``clk_mgmt`` registers.

.. list-table:: Clock arrival from the block's ``clk_core`` pin (``make handoff-arcs``, 2026-12-25)
   :header-rows: 1
   :widths: 52 24 24

   * - Registers
     - SS (ps)
     - FF (ps)
   * - the top's ``clk_core`` registers, mean (where the budgets count from)
     - 457.1
     - 262.5
   * - every ``clk_core`` register, the shards' included, mean
     - 468.8
     - 267.6
   * - pipe port registers, mean of each group of a pipe
     - 447.1 to 493.3
     - 257.1 to 274.6
   * - earliest and latest clock pin (the model's clock tree paths)
     - 432.3 to 638.4
     - 248.7 to 365.9
   * - the top's ``clk_mgmt`` registers, mean
     - 88.3
     - 52.7

Sign-off drives the clock pin through the constraints' driving cell, which adds about 10 ps at SS:
with it the mean of the top's registers is 467.9 ps. The table gives the arrival from the pin, which
is what the chip adds its own tree to.

As an example, take pipe 0's inputs at SS. Their worst setup arc is -218.8 ps, so a request may
reach the pin up to 943 + 218.8 - 28 = 1,133.8 ps after the clock edge at the pin, with the 28 ps
setup uncertainty. The budget places it at 457.1 + 615 = 1,072.1 ps, which leaves 61.7 ps. At the
outputs the worst late clock to output is 695.2 ps, against 943 + 457.1 - 28 - 615 = 757.1 ps, which
leaves 61.9 ps.

The model's clock to output arcs are written without on-chip variation, while its setup and hold
arcs already include it. The chip must therefore derate the block's instance like its own cells, by
5% early and late as sign-off did. So timed, every port arc of the model lies within 1.2 ps of flat
timing of the block at SS and 0.6 ps at FF. Without the derate, the clock to output arcs lie up to
34.5 ps (SS) and 19.4 ps (FF) from flat timing, on the optimistic side for both setup and hold.


Resets
======

Both reset pins are active low and asynchronous at the pin. Each is synchronized into its own clock
by two flops and then acts synchronously. While a domain is in reset, its ports accept nothing. The
lengths hold with both clocks running.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_core_n``
     - 32 ``clk_core`` cycles and 4 ``clk_mgmt`` cycles
     - Every core register except the management bridge's read data hold register. Lookups in flight
       end without a response, the response outputs go to zero and the slot strobes stop. After the
       reset both tables are cleared to zero in 256 cycles, ``core_reset_seen`` is set, and the slot
       strobes start again once the clear is done. The bridge's management side is not touched, and an
       access that the core had not yet performed is performed once after the reset.
   * - ``rst_mgmt_n``
     - 4 ``clk_mgmt`` cycles
     - The bridge's ``clk_mgmt`` side: its state, its request level, ``mgmt_ack`` and the captured read
       data. Lookups, table commands, counters and ``core_reset_seen`` go on. An access in progress is
       performed once or not at all, and gets no acknowledge.

The first slot strobe comes 256 ``clk_core`` cycles or a few more after ``rst_core_n`` rises, and the
testbench allows up to 319. In ``scan_mode`` the synchronizers are bypassed, and the reset pins act
directly.


Power
=====

The block's supplies are VDD and VSS. Its mesh uses M8 and M9, with straps 1.6 um wide at a pitch of
10.8 um, the M9 straps running north to south. Every M9 strap is a supply pin in the LEF.

Sign-off's static drop analysis fed the mesh from bumps on the M9 straps, generated from the layout
by the script that writes the bump list of the top's sign-off configuration. Each rail has one bump
every 43.2 um in both directions, on every fourth M9 strap of its net, and each bump feeds its strap
as three points 7.2 um apart, the length of a pad.

======  =======  =====================================  =====================================
Rail    Bumps    Strap columns, x (um)                  Bump centres, y (um)
======  =======  =====================================  =====================================
VDD     70       8.1, 51.3, ... 396.9 (10 columns)      21.6, 64.8, ... 280.8 (7 rows)
VSS     54       24.3, 67.5, ... 369.9 (9 columns)      43.2, 86.4, ... 259.2 (6 rows)
======  =======  =====================================  =====================================

The chip's bumps must be at least this dense over the block, or the drop must be analysed again. The
requirements allow a static drop of 2.5% on each rail, shared between the levels because their drops
add: 0.5% in the shard and 2.0% at the top.

=======  ================  ==============  ============
Rail     Shard (run 10)    Top (run 10)    Sum
=======  ================  ==============  ============
VDD      0.14%             1.31%           1.45%
VSS      0.13%             1.16%           1.29%
=======  ================  ==============  ============

The analysis takes the memories' powers from the requirements, 3.0 mW for each 256x128 and 2.0 mW for
each 256x64 memory, all active in every cycle. These are estimates, and so is the block's power of
217 mW at TT on the bench's workload run (top's sign-off run 10).


Test
====

The block has full scan with nine chains, and no chain mixes clocks. Chain k enters at ``scan_in[k]``
and leaves at ``scan_out[k]``. The chains were stitched by location after placement, and their
lengths below were traced from the routed netlists. The scan flops have an inverting output, so a
chain marked as inverting returns its pattern inverted.

======  ============  ======  =========  ================================================
Chain   Clock         Flops   Inverts    Path
======  ============  ======  =========  ================================================
0       ``clk_core``  490     no         ``u_shard0`` chain 0 (302 flops), then top flops
1       ``clk_core``  489     yes        ``u_shard0`` chain 1 (302 flops), then top flops
2       ``clk_core``  489     yes        ``u_shard1`` chain 0, then top flops
3       ``clk_core``  489     yes        ``u_shard1`` chain 1, then top flops
4       ``clk_core``  490     no         ``u_shard2`` chain 0, then top flops
5       ``clk_core``  489     yes        ``u_shard2`` chain 1, then top flops
6       ``clk_core``  489     yes        ``u_shard3`` chain 0, then top flops
7       ``clk_core``  489     yes        ``u_shard3`` chain 1, then top flops
8       ``clk_mgmt``  87      yes        the bridge's management side
======  ============  ======  =========  ================================================

The tester drives the test controls as follows.

* ``scan_en`` high selects shift and opens every clock gate. It is low in functional operation.
* ``scan_mode`` high bypasses both reset synchronizers, so the reset pins act directly, and holds
  every memory's chip enable low, so shifting never writes a memory. It is low in functional
  operation.
* Shift runs with both high and both clocks at 10 ns. The scan ports have half the shift period
  outside the block.
* The memories are outside the chains.

``make scan-shift`` shifts patterns through every chain of the routed netlists and checks each bit
at its ``scan_out`` after exactly the traced length.


Threshold voltages and layers
=============================

Cells are LVT by default, and SLVT is used where timing needs it. ``make check-slvt`` on the
signed-off layouts counted 177 of 6,522 cells SLVT in a shard (2.7%), 2,331 of 11,562 at the top
(20.2%) and 3,039 of 37,650 in the whole block (8.1%), against at most 32%.

========  =================================  ==========================  ======================
Level     Signals                            Power                       Pins
========  =================================  ==========================  ======================
shard     M1 to M6                           M1 and M2 rails, M5 straps  M4 (east), M5 (south),
                                             over the memories, M6       supplies on M6
                                             straps
top       M2 to M7, only M7 (north to        M8 and M9 mesh, M7 straps   pipes M4, management
          south) over the shards             to the shards               M5 and M7, scan M7,
                                                                         south pins M5,
                                                                         supplies on M9
========  =================================  ==========================  ======================

The LEF obstructs M1 to M9 over the whole block but for the pin windows at its edge, so no chip
signal crosses it.


Known limitation
================

A table command uses a memory only in a cycle in which no lookup reads it, so it never delays a
lookup. Lookups that alternate between two rows of one memory in every cycle therefore hold a
command to that memory off for as long as they last. No bound is possible without delaying a lookup.
The low-bit interleave of the index makes this rare, and the wait ends at the first cycle without such
a read. Software sees it in the ``wait`` field of ``STATUS``, and the specification, section Command
wait, states the rule.


Open items
==========

None. Both levels gave SIGNOFF PASS in their final whole runs, and the project's own checks pass on
the same layouts: flat timing of the whole block at +4.4 ps setup (SS) and +11.6 ps hold (FF) in
``func``, and +247.9 ps and +11.6 ps in ``shift`` (``make check-flat-timing``); the block's Liberty
arcs within 1.2 ps of flat timing (``make handoff-arcs``, with the instance derated); the summed
drop, SLVT share, scan shift and four-state reset run as above. The shard's pin budgets against
flat timing in all four positions are in the shard pin budgets document.
