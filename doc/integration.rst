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

This page describes release 1.5, which delivers the 1.06 GHz block, the 1.15 GHz grade (section The
1.15 GHz grade) and the 4K derivative (section The 4K derivative), each with the management bridge
mended at the end of a core reset (section Changes in release 1.5). Each top is its earlier
release's routed top with a metal-only ECO: the 1.06 GHz block's is release 1.2's, the grade's
release 1.3's and the derivative's release 1.4's. Release 1.2's top is release 1.1's routed top with
a metal-only ECO, which adds ``IF_CAPTURE.overrun`` and a new ``ID`` (section Changes from release
1.1). Release 1.1 was release 1.0's routed top with one functional ECO (section Changes from release
1.0). The figures on this page come from the final layouts, as a clean checkout builds them, their
whole sign-off runs and the project's own checks on those layouts; each figure names its run.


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
     - The constraints of each mode and level as signed off, in plain SDC, with the reference
       register of every port budget written out (section Hand-off constraints).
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

Hand-off constraints
--------------------

``make handoff`` writes one SDC for each level and mode: ``nrt_top.func.sdc``,
``nrt_top.shift.sdc``, ``nrt_shard.func.sdc`` and ``nrt_shard.shift.sdc``. Each holds the
project's constraints of that mode, line for line and with their comments, in plain SDC that any
timer reads. Nothing is sourced, variables are written out, and every port budget names its clock
and a register clock pin of the routed layout as its reference, for example::

    set_input_delay -clock clk_core -reference_pin [get_pins {u_registers.if_smac_low[27]$_SDFF_PP0_/CLK}] \
        -max 618.72 [get_ports {pipe*_req_valid pipe*_req_index[*]}]

The files also set ``set_propagated_clock [all_clocks]``, because sign-off times the built tree
propagated. Times are in ps and loads in fF. The first line of each file names the generator, the
constraints, the layout and the parasitics that it was made from, and comments list the registers
that sign-off took at each corner and how far the budgets were moved.

Every port budget counts from the mean clock arrival at the registers of its level: the top's own
registers for ``nrt_top`` and the shard's registers for ``nrt_shard``, each register at the
mid-point of its early and late arrival. At each corner sign-off places the budgets against the
clock pin of the register nearest that mean. ``make handoff`` finds the same registers by timing
each level at SS, TT and FF in sign-off's own setting (the top's netlist with the shard's timing
view, or the shard alone, with the level's sign-off extraction) in OpenSTA, the timer that sign-off
runs. The router's timer lies up to 0.1 ps from it in clock arrival, which is enough to pick another
register.

The nearest register differs between corners, but an SDC names one reference pin for all of them.
Each clock therefore takes one register and moves its budgets by the mid-point, over SS, TT and FF,
of how much later sign-off's register arrives than that one. Early and late arrival are moved
separately, because ``-max`` delays count from the reference's late arrival and ``-min`` delays
from its early one. An input delay grows by the shift and an output delay shrinks by it, written
to 0.01 ps. The reference is the register of the clock that leaves the least over the three
corners. At the top, for example, the late arrival of the ``clk_core`` reference lies 6.13 ps
before sign-off's registers on the mid-point, so the pipe inputs' 615 ps is written as 621.13 ps
and the pipe outputs' 615 ps as 608.87 ps.

=========  ============  ================================================  ===========  ================================
Level      Clock         Reference clock pin (release 1.2)                 Shift,       Left after the shift,
                                                                           early/late   early/late
=========  ============  ================================================  ===========  ================================
nrt_top    ``clk_core``  ``u_command_issue.cmd_entry[60]$_SDFF_PP0_/CLK``  +4.91/+6.13  SS -0.14/-0.29, TT +0.30/-0.23,
                                                                           ps           FF -0.30/+0.29 ps
nrt_top    ``clk_mgmt``  ``u_bridge.access_wdata[2]$_DFF_P_/CLK``          none         none, sign-off's own register at
                                                                                        every corner
nrt_shard  ``clk_core``  ``u_command.command_entry[4]$_SDFF_PP0_/CLK``     +0.77/+1.52  SS -0.24/+0.13, TT +0.25/-0.13,
                                                                           ps           FF +0.00/-0.05 ps
=========  ============  ================================================  ===========  ================================

What is left cannot be removed with one SDC for each mode. No register keeps the same distance
from sign-off's three registers at every corner, because the tree's branches scale differently
between SS, TT and FF, and a single shift can only split the difference. Only an SDC for each
corner could follow sign-off exactly. A positive figure means that the hand-off's reference arrives
later than sign-off's, so the chip sees that much less setup slack at the inputs (late) or hold
slack at the outputs (early), and that much more at the other side.

Release 1.1's hand-off took ``u_registers.if_smac_low[27]`` for ``clk_core``, moved by
+3.65/+3.72 ps, and release 1.0's, written before the budgets were moved,
``u_command_issue.if_command_row[18]``. A new layout of either level has other
arrivals, so its hand-off SDC must be made again from that layout and its own sign-off run, as
``make handoff`` does.

The kit's clock gates split their CLK to GCLK arc into an open-gate and a closed-gate arc, each with
a condition. With ``scan_en`` held high in the shift mode, OpenSTA then drops the rising edge at
GCLK, and every register behind a clock gate loses its clock. Sign-off reads the flop libraries with
the open-gate condition removed, and the hand-off sessions do the same
(``flow/handoff/sdc_liberty.py``). A chip flow should check that its own timer clocks every
register of the block in the shift mode.

``make handoff-sdc-check`` reads each hand-off SDC in a plain OpenSTA session, with the hand-off
netlist and SPEF, the cell and memory Liberty files of one corner and, for the top, the shard's
Liberty view. It fails where the SDC holds anything but SDC commands, where reading it gives a
warning or an error, and where the worst setup or hold slack of a port group at SS or FF lies
further from sign-off's than its bound. The bound of each level, mode, corner and side is the sum of
what is known to differ:

* the distance that one SDC cannot follow, for the level's worst clock: its reference, moved by the
  unrounded mid-point, against the register that sign-off's run names at that corner, with the late
  arrival for setup and the early one for hold, from the arrival tables that the SDC was written
  from;
* half the 0.01 ps step of the moved budgets, 0.005 ps;
* half the step of each side's slack figures: 0.0005 ps for sign-off's, which are in ns to six
  places, and 0.00005 ps for the session's, in ps to four.

Parasitics, derates and units are the same in both sessions. The management budgets, whose
reference is sign-off's own register at every corner, agree to 0.001 ps. Its self-test sees the
check fail on an SDC with the budgets placed against another register, on one that sources
sign-off's procedures and on one with a port pattern that matches nothing.

On release 1.2 (shard run 10, release 1.2's run 1) the bounds came out as follows, the same in
both modes:

=========  ==========  =========  ==========  =========
Level      Setup SS    Hold SS    Setup FF    Hold FF
=========  ==========  =========  ==========  =========
nrt_top    0.297 ps    0.147 ps   0.297 ps    0.303 ps
nrt_shard  0.133 ps    0.250 ps   0.055 ps    0.008 ps
=========  ==========  =========  ==========  =========

Every port group lies within its bound: at most 0.298 ps from sign-off at the top and 0.242 ps in
the shard, in both modes. On release 1.1 the top lay at most 0.263 ps from sign-off. Before the
budgets were moved, the top lay 1.00 ps and the shard 0.27 ps from sign-off. In the functional
mode:

=========  ==================  ===========  ===========  ===========  ===========  ==========
Level      Ports               Setup SS,    Setup SS,    Hold FF,     Hold FF,     Largest
                               hand-off     sign-off     hand-off     sign-off     difference
=========  ==================  ===========  ===========  ===========  ===========  ==========
nrt_top    pipe inputs         +16.84 ps    +16.54 ps    +31.23 ps    +31.52 ps    0.298 ps
nrt_top    pipe outputs        +55.34 ps    +55.64 ps    +44.51 ps    +44.22 ps    0.297 ps
nrt_top    management inputs   +2,657.61    +2,657.61    +18.28 ps    +18.28 ps    0.000 ps
                               ps           ps
nrt_top    management outputs  +2,744.59    +2,744.59    +77.69 ps    +77.69 ps    0.001 ps
                               ps           ps
nrt_top    scan inputs         +134.26 ps   +133.97 ps   +21.54 ps    +21.54 ps    0.295 ps
nrt_top    scan outputs        +102.03 ps   +102.33 ps   +40.06 ps    +40.06 ps    0.295 ps
nrt_top    reset inputs        +746.52 ps   +746.52 ps   no check     no check     0.000 ps
nrt_shard  ring inputs         +67.21 ps    +67.34 ps    +24.47 ps    +24.46 ps    0.242 ps
nrt_shard  ring outputs        +110.37 ps   +110.24 ps   +42.09 ps    +42.10 ps    0.242 ps
nrt_shard  home inputs         +99.75 ps    +99.88 ps    +25.69 ps    +25.69 ps    0.242 ps
nrt_shard  home outputs        +275.49 ps   +275.36 ps   +49.08 ps    +49.08 ps    0.242 ps
nrt_shard  command inputs      +230.44 ps   +230.57 ps   +25.82 ps    +25.82 ps    0.242 ps
nrt_shard  command outputs     +126.94 ps   +126.81 ps   +43.07 ps    +43.07 ps    0.242 ps
nrt_shard  control inputs      +128.23 ps   +128.36 ps   +36.67 ps    +36.67 ps    0.242 ps
nrt_shard  scan inputs         +62.24 ps    +62.37 ps    +21.16 ps    +21.15 ps    0.242 ps
nrt_shard  scan outputs        +244.02 ps   +243.89 ps   +53.36 ps    +53.36 ps    0.242 ps
=========  ==================  ===========  ===========  ===========  ===========  ==========

The shard's largest differences lie in hold at SS, where its reference's early arrival lies
0.24 ps before sign-off's register.

The 1.15 GHz grade
==================

Release 1.3 adds a second speed grade of the block, with release 1.2's function at ``clk_core``
870 ps (1.149 G lookups/s). It is laid out on its own from release 1.2's sources and signed off as
``nrt_shard_1150`` and ``nrt_top_1150`` (sign-off runs of 2026-12-26, recorded in
``runs/signoff.csv``). ``make handoff-1150`` writes its views into ``build/g1150/handoff/``, and the
LEF, Liberty and pin orders are committed in ``handoff/1150/``. The grade drops into the 1.06 GHz
block's place, so the chip can take either grade without changing its floorplan.

What the chip sees as the same:

* the outline, 406.08 x 293.76 um, and the LEF, byte for byte (``make own-checks-1150`` compares it
  with release 1.0's, and the grade's sign-off holds it equal to ``handoff/nrt_top.lef``);
* the pipe pin orders, byte for byte, and every port and pin position;
* the register map, ``ID`` included, the latency of 11 cycles and the management port's timing;
* the supply pins on the M9 straps and the bump pattern that the drop analysis assumes;
* the scan ports, the nine chains with their clocks, and the test modes.

What differs:

=========================  ==================================  =================================
Item                       Release 1.2                         1.15 GHz grade
=========================  ==================================  =================================
``clk_core``               943 ps                              870 ps
pipe budgets outside       615 ps each way                     565.5 ps each way
top's register mean, SS    458.4 ps from the pin               474.7 ps from the pin
top's register mean, FF    263.3 ps                            273.1 ps
power at TT, workload      217.0 mW                            235.1 mW
static drop, summed        1.45% VDD, 1.29% VSS                1.55% VDD, 1.39% VSS
scan chains 0 to 7         489 to 522 flops                    493 to 495 flops
spare cells                115 free of 128, in eight clusters  128 free, spread over their regions
SLVT share of the block    8.0%                                11.3%
views                      ``handoff/``                        ``handoff/1150/``
=========================  ==================================  =================================

The shards' own layout differs too, and their clock pins are no longer all at the top's mean: the
grade clocks each shard from its own paths across its boundary, up to 60 ps early. That is inside the
block, and the chip sees it only through the model's arcs.

The block model's worst arcs of each port group, release 1.2 beside the grade, at SS (``make
handoff-grade-arcs``, on both grades' final layouts; budget slack against each grade's own budgets,
with the instance derated as under Clocks):

==================  ======================  ===========  ===========  ==============  ==============
Ports               Check                   Arc 1.2      Arc grade    Slack 1.2       Slack grade
==================  ======================  ===========  ===========  ==============  ==============
pipe 0 inputs       setup                   -219.6       -263.6       61.2            65.4
pipe 1 outputs      clock to output, late   734.9        716.7        23.5            34.4
pipe 2 outputs      clock to output, late   711.1        722.0        47.2            29.2
pipe 3 inputs       hold                    344.2        391.4        106.2           75.2
management inputs   setup                   213.2        109.0        2670.2          2735.6
==================  ======================  ===========  ===========  ==============  ==============

The grade's thinnest budget slack is pipe 2's outputs at 29.2 ps (late clock to output 722.0 ps
against 870 + 474.7 - 28 - 565.5 = 751.2 ps). At FF its thinnest hold slack is 29.5 ps, at pipe 3's
outputs. Every port arc of the grade's model lies within 3 ps of flat timing of the grade
(``make own-checks-1150``), with the instance derated 5%, as for release 1.2.

To take the grade, the chip swaps the whole set of views: GDS, flat netlist, SPEF, Liberty and SDC
from ``make handoff-1150``, with the LEF and pin orders unchanged. It clocks ``clk_core`` at 870 ps
and times the pipe forwarding stages against the grade's Liberty with the 565.5 ps budgets. The
memories' power for the grade's drop analysis is 3.26 mW for each 256x128 and 2.17 mW for each
256x64, the same energy per access as release 1.2's powers at 943 ps. Scan patterns must be made on
the grade's own netlist, since its chains hold other flops in another order. A chip may also clock the
grade at 943 ps with the 1.06 GHz block's SDC and budgets: timed so (``make retime-1150-943``,
sign-off's timing, power and ir groups, flat timing and the summed drop), the grade's shard has
+63.2 ps of setup, its top +43.2 ps, flat timing +43.8 ps, hold is as at 870 ps, the block draws
217.1 mW and the summed drop is 1.431% (VDD) and 1.282% (VSS). Its bench was not run at 943 ps.


The 4K derivative
=================

Release 1.4 adds a derivative of the block for a smaller chip: release 1.2's function with 1,024
entries per shard (4,096 neighbors), four 256x128 memories in each shard and 20 memories in all,
one lookup per cycle at ``clk_core`` 943 ps. It is laid out on its own from release 1.2's sources,
built with ``NRT_ENTRIES_PER_SHARD=1024``, and signed off as ``nrt_shard_4k`` and ``nrt_top_4k``.
``make handoff-4k`` writes its views into ``build/g4k/handoff/``, and the LEF, Liberty and pin
orders are committed in ``handoff/4k/``. Both levels are signed off: SIGNOFF PASS in their
recorded whole sign-off runs 4 and 5 on the sources of commit 264e467 (``runs/g4k/04_signoff.rst``)
and in the release run of release 1.4 on commit 6cea2d1 (``runs/release_1.4.rst``), on release 1.2's testbench with the derivative's correction of
``test=hotspot`` (verification document, section The 4K derivative).

What the chip sees as the same:

* the ports, their directions and widths, and each pipe's edge and half edge;
* the pipe pins on each edge in release 1.0's order and on release 1.0's layer, at positions of the
  derivative's own (``make own-checks-4k`` holds the pin, edge, order and layer columns of the pin
  orders to release 1.0's);
* the pipe, management and scan budgets, the uncertainty and the modes, so the chip uses the
  1.06 GHz block's SDC for the derivative;
* the latency of 11 cycles for every pipe and shard, and the register map, ``ID`` included;
* the scan ports, the nine chains with their clocks, and the test modes;
* the supply pins on the M9 straps and the bump pitch of 43.2 um for each rail.

What differs:

=========================  =================================  =================================
Item                       Release 1.2                        4K derivative
=========================  =================================  =================================
outline                    406.08 x 293.76 um, 1.38:1         302.4 x 241.92 um, 1.25:1
LEF                        ``handoff/``                       ``handoff/4k/``, its own
pipe pins on an edge       from 2.16 um beside the spine,     spread over the whole edge from
                           0.432 um apart                     its middle, 0.816 um apart
neighbors, memories        8,192, 36                          4,096, 20
``PARAMS.entries``         0x0800                             0x0400
lookups beyond the table   none can occur                     miss at the same latency
commands beyond the table  none can occur                     refused, sticky ``index_error``
top's register mean, SS    458.4 ps from the pin              453.8 ps from the pin
power at TT, workload      217.0 mW                           121.0 mW
static drop, summed        1.45% VDD, 1.29% VSS               1.27% VDD, 1.14% VSS
scan chains 0 to 7         489 to 522 flops                   493 to 495 flops
SLVT share of the block    8.0%                               5.1%
=========================  =================================  =================================

The derivative's figures come from its whole sign-off runs (shard run 3 and top run 4 of
2026-12-27, recorded in ``runs/signoff.csv``) and from ``make own-checks-4k`` on the same layouts.
The block model's thinnest budget slack at SS is pipe 3's inputs at 72.4 ps in the Liberty view
(22.7 ps in flat timing, which counts the budgets from the whole block's mean arrival), and every
port arc of the model lies within 3 ps of flat timing. The pipe input registers are clocked about
15 ps after the top's mean arrival, inside the window that sign-off allows registers on port paths;
the model's arcs include it.

A neighbor index with bit 10 set is beyond the derivative's table. Software must keep its table
within indices 0x000 to 0x3FF of each shard (the shard in bits 12 and 11), and the pipes' lookups
of other indices come back as misses (interface specification, section Indices beyond the table).

To take the derivative, the chip places the derivative's LEF and uses the whole set of its views:
GDS, flat netlist, SPEF, Liberty and SDC from ``make handoff-4k``. It clocks ``clk_core`` at 943 ps
and times the pipe forwarding stages against the derivative's Liberty with the 615 ps budgets. The
memories' power for its drop analysis is 3.0 mW for each 256x128 and 2.0 mW for each 256x64, as for
release 1.2. Scan patterns must be made on the derivative's own netlist.

Changes in release 1.5
======================

Releases 1.0 to 1.4 have a fault in the management bridge. A write of 1 to ``core_reset_seen``
(bit 2 of ``STATUS``) that the bridge takes less than about one ``clk_core`` period before
``rst_core_n`` rises is performed after the reset as an ordinary write and clears the flag, although
the reset has emptied both tables. A driver that clears the flag while a core reset ends can so lose
the reset and find every lookup missing. The earlier releases stay as they were built and carry this
fault.

Release 1.5 holds the flag set through the first three ``clk_core`` cycles after a core reset, so that
a write taken by the bridge before ``rst_core_n`` rises never clears it. A write taken less than 4 ns
after the rise (less than one ``clk_mgmt`` cycle) may leave it set too, and one taken later clears it
as before. The interface specification,
section Where requests meet, states the rule, and the rule holds in functional mode (``scan_mode``
low). Nothing else changes: ``ID`` and ``PARAMS`` read as before, so software cannot tell release 1.5
from the earlier releases by a register, and should read ``STATUS`` again after clearing the flag
near the end of a core reset if it cannot tell which release it runs on.

The mend is a metal-only ECO on each routed top. Every cell keeps its master and its place, fill and
spares included, and only wires and vias change. The outline, the ports, every pin position, the LEF
and the pipe pin orders are those of the release it changes, byte for byte. The patch takes eight
spares in each top: three ``SDFHx1`` for the three-cycle shift register and five gates (two
``INVx2`` and three ``NAND2x1``). Each new register joins a different ``clk_core`` scan chain, so
chains 0 to 7 of the grade and the derivative grow by at most one flop. The new wires run on M2 to
M4 and the clock leaves that gain a register on M2 to M7, so the masks below change (``make
check-mask-layers`` against the base layout's GDS) and none below M1 or of V7 to M9.

==================  ============================  ==================  ====================
Top                 Base layout                   Nets routed again   Masks changed
==================  ============================  ==================  ====================
``nrt_top_eco3``    release 1.2's top             21                  M1 to M6, V1 to V5
``nrt_top_1150``    release 1.3's grade top       27                  M1 to M5, V1 to V4
``nrt_top_4k``      release 1.4's derivative top  26                  M1 to M7, V1 to V6
==================  ============================  ==================  ====================

The views change with the layouts. The Liberty views of each top are written again from its mended
layout: ``handoff/`` holds the 1.06 GHz block's (release 1.2's are kept in ``handoff/1.2/``),
``handoff/1150/`` the grade's and ``handoff/4k/`` the derivative's. The shard views do not change.

Changes from release 1.1
========================

Release 1.2 is release 1.1's routed top with a metal-only ECO. Every cell of release 1.1, fill and
spares included, keeps its master and its place, and only wires and vias change. The shard, the
outline, the ports and every pin position are release 1.1's.

* ``IF_CAPTURE`` bit 30 is ``overrun``: a failing lookup that finds ``valid`` already 1 sets it,
  and the write of 1 to ``valid`` clears both. It tells software that more failures were lost
  behind the captured one. The interface specification, section IF_CAPTURE, gives its outcomes
  against a clear, a counter clear, a read and each reset.
* ``ID`` reads 0x4E52_5403 (release 1.1: 0x4E52_5402). ``PARAMS`` is unchanged.
* The new register is a spare scan flop by the register block. It joined the nearest leaf of the
  ungated ``clk_core`` tree and chain 0, which grows from 490 to 491 flops (table under Test).
* Its logic takes twelve spare gates. Bit 0's old last gate of the read data register, which the
  change bypasses, had its inputs moved to a spare tie net and is a spare now.

Spares used and left, by group and kind (release 1.2's ECO log, ``6_0_eco2_spares.csv``):

=====================  ======  =====  =======  ======  ======  =======  ======  =====
Groups                 SDFHx1  INVx2  NAND2x1  NOR2x1  AO22x1  OAI21x1  XOR2x1  BUFx4
=====================  ======  =====  =======  ======  ======  =======  ======  =====
register block, used   1       4      3        1       0       4        0       0
register block, left   7       0      1        3       4       0        2       2
header assembly, left  8       4      4        4       4       4        2       2
edge strips, left      16      8      8        8       8       8        4       4
=====================  ======  =====  =======  ======  ======  =======  ======  =====

Of 128 spare cells, 13 are used and 115 are left, with the freed ``NOR2x1`` of bit 0 beside them.
The register block has no free ``INVx2`` or ``OAI21x1`` any more, so the next change there takes
those kinds from the header assembly's groups, about 32 um away.

========================  ======================================================================
View                      Release 1.2 against release 1.1
========================  ======================================================================
GDS                       M1 to M7 and V1 to V6 change, no layer below M1 and none of V7, M8,
                          V8 and M9 (table below); the shard's layout is unchanged
Flat netlist, SPEF        the connections of 31 nets change; no cell is added or removed
LEF                       unchanged, byte for byte (``make check-release-views``)
Pin orders                unchanged, byte for byte (``make check-release-views``)
Liberty                   written again from release 1.2's layout (table below)
SDC                       written again from release 1.2's layout (section Hand-off constraints)
Partition abstract        unchanged
========================  ======================================================================

The masks that the change touches, against release 1.1's GDS (``make check-mask-layers``, which
counts a shape once for each placement in the top cell):

==========  =======================  ==========  =======================
Layer       Changed shapes           Layer       Changed shapes
==========  =======================  ==========  =======================
M1          240                      V1          240
M2          1,432                    V2          810
M3          1,874                    V3          602
M4          878                      V4          76
M5          184                      V5          50
M6          76                       V6          8
M7          12                       V7 to M9    0
==========  =======================  ==========  =======================

Every layer below M1 (wells, fins, gate, active, local interconnect, V0, implants and threshold
layers) and the cell boundary are unchanged. The new wires lie on M2 to M4. The shapes on M5 to M7
that change are removed ones: segments of release 1.1 nets that the change routed again on M2 to M4.

The block model's worst arc of each port group moved by at most 0.2 ps at SS and FF, and every
budget slack stays within 0.2 ps of release 1.1's (``make handoff-release-arcs`` on both
releases' final layouts, with the instance derated as under Clocks). The largest change is the
management outputs' early clock to output at SS, 223.3 ps in release 1.1 and 223.1 ps now. At the
pipes, for example, pipe 1's outputs keep their late clock to output of 734.9 ps, whose budget
slack is the block's thinnest at 23.5 ps (release 1.1: 23.4 ps).

Changes from release 1.0
========================

Release 1.1 is release 1.0's routed top with one functional ECO. The shard, the outline, the ports
and every pin position are release 1.0's, and so is the place of every cell that the ECO does not
change.

* ``IF_CAPTURE`` (0x0009, read only with a write-1-to-clear ``valid``) holds the pipe and egress
  interface of the first lookup whose interface row fails its parity, so that software can find
  the row and write it again. The interface specification, section IF_CAPTURE, gives the register
  and its outcomes where a failure meets a clearing write or ``CONTROL.clear_counters``.
* ``ID`` reads 0x4E52_5402 (release 1.0: 0x4E52_5401). ``PARAMS`` is unchanged.
* The 33 new registers are scan flops on the ``clk_core`` tree. They sit in chain 3, which grows
  from 489 to 522 flops and no longer inverts (table under Test).
* 136 spare cells (32 scan flops and 104 gates with 8 tie cells, in 8 groups by the register block,
  header assembly and the four edge strips) allow a later change of about the same kind in metal
  only. Their inputs and clocks are tied low, they are on no chain, and the tools leave them alone
  (``dont_touch``).

========================  ======================================================================
View                      Release 1.1 against release 1.0
========================  ======================================================================
GDS, flat netlist, SPEF   changed by the ECO: 182 cells added (33 registers), 114 removed, 136
                          spares; the shard's layout, netlist and SPEF are unchanged
LEF                       unchanged, byte for byte (``make check-release-views``)
Pin orders                unchanged, byte for byte (``make check-release-views``)
Liberty                   written again from the ECO's layout (table below)
SDC                       written again from the ECO's layout: ``clk_core``'s reference register
                          is another (section Hand-off constraints)
Partition abstract        unchanged
========================  ======================================================================

The block model's worst arc of each port group moved by at most 0.9 ps at the pipes, and every
pipe budget slack stays within 0.7 ps of release 1.0's. The management port moved most: its
outputs' late clock to output grew by 7.7 ps at SS, against a budget that keeps 2.75 ns of slack.
That change was not traced to a cell. At SS, from ``make handoff-release-arcs`` on both releases'
final layouts, with the instance derated as under Clocks:

==================  ======================  =============  =============  ===========  ======================  ======================
Ports               Check                   Arc, 1.0 (ps)  Arc, 1.1 (ps)  Change (ps)  Budget slack, 1.0 (ps)  Budget slack, 1.1 (ps)
==================  ======================  =============  =============  ===========  ======================  ======================
pipe 0 inputs       setup                   -218.8         -219.6         -0.8         61.7                    61.3
pipe 0 inputs       hold                    353.5          354.4          +0.9         95.5                    95.9
pipe 0 outputs      clock to output, late   695.2          696.1          +0.9         61.8                    62.2
pipe 0 outputs      clock to output, early  551.6          552.4          +0.8         86.5                    86.1
pipe 1 inputs       setup                   -232.2         -233.0         -0.8         75.1                    74.7
pipe 1 inputs       hold                    354.8          355.7          +0.9         94.2                    94.6
pipe 1 outputs      clock to output, late   734.0          734.9          +0.9         23.1                    23.4
pipe 1 outputs      clock to output, early  559.9          560.7          +0.8         94.9                    94.4
pipe 2 inputs       setup                   -217.0         -217.5         -0.5         59.9                    59.2
pipe 2 inputs       hold                    344.8          345.4          +0.6         104.2                   104.9
pipe 2 outputs      clock to output, late   710.6          711.2          +0.6         46.4                    47.1
pipe 2 outputs      clock to output, early  530.9          531.4          +0.5         65.8                    65.1
pipe 3 inputs       setup                   -220.8         -221.2         -0.4         63.7                    63.0
pipe 3 inputs       hold                    343.7          344.2          +0.5         105.4                   106.1
pipe 3 outputs      clock to output, late   697.8          698.4          +0.6         59.2                    59.9
pipe 3 outputs      clock to output, early  526.8          527.3          +0.5         61.7                    61.0
management inputs   setup                   211.5          213.2          +1.7         2672.2                  2670.3
management inputs   hold                    34.4           34.3           -0.1         45.9                    46.3
management outputs  clock to output, late   302.3          310.0          +7.7         2758.0                  2750.6
management outputs  clock to output, early  220.2          223.3          +3.1         123.9                   126.7
==================  ======================  =============  =============  ===========  ======================  ======================

At FF no arc moved by more than 1.5 ps. ``make handoff-release-arcs`` writes both corners.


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

.. list-table:: Clock arrival from the block's pins in release 1.2 (``make handoff-arcs``, 2026-12-26)
   :header-rows: 1
   :widths: 52 24 24

   * - Registers
     - SS (ps)
     - FF (ps)
   * - the top's ``clk_core`` registers, mean (where the budgets count from)
     - 458.4
     - 263.3
   * - every ``clk_core`` register, the shards' included, mean
     - 469.3
     - 267.9
   * - pipe port registers, mean of each group of a pipe
     - 447.6 to 494.1
     - 257.4 to 275.0
   * - earliest and latest clock pin (the model's clock tree paths)
     - 432.8 to 638.5
     - 248.9 to 366.0
   * - the top's ``clk_mgmt`` registers, mean
     - 88.6
     - 52.9

Sign-off drives the clock pin through the constraints' driving cell, which adds about 10 ps at SS:
with it the mean of the top's registers is 469.3 ps. The table gives the arrival from the pin, which
is what the chip adds its own tree to.

As an example, take pipe 0's inputs at SS. Their worst setup arc is -219.6 ps, so a request may
reach the pin up to 943 + 219.6 - 28 = 1,134.6 ps after the clock edge at the pin, with the 28 ps
setup uncertainty. The budget places it at 458.4 + 615 = 1,073.4 ps, which leaves 61.2 ps. At the
outputs the worst late clock to output is 696.1 ps, against 943 + 458.4 - 28 - 615 = 758.4 ps, which
leaves 62.3 ps.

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

=======  ================  ================  ============
Rail     Shard (run 10)    Top (ECO run 1)   Sum
=======  ================  ================  ============
VDD      0.14%             1.31%             1.45%
VSS      0.13%             1.16%             1.29%
=======  ================  ================  ============

The analysis takes the memories' powers from the requirements, 3.0 mW for each 256x128 and 2.0 mW for
each 256x64 memory, all active in every cycle. These are estimates, and so is the block's power of
217 mW at TT on the bench's workload run (the ECO's sign-off run 1, where release 1.0's top gave
216.9 mW).


Test
====

The block has full scan with nine chains, and no chain mixes clocks. Chain k enters at ``scan_in[k]``
and leaves at ``scan_out[k]``. The chains were stitched by location after placement, and their
lengths below were traced from the routed netlists of release 1.2. Release 1.1's 33 new registers
joined chain 3, and release 1.2's register joined chain 0. The scan flops have an inverting output,
so a chain marked as inverting returns its pattern inverted.

======  ============  ======  =========  ================================================
Chain   Clock         Flops   Inverts    Path
======  ============  ======  =========  ================================================
0       ``clk_core``  491     no         ``u_shard0`` chain 0 (302 flops), then top flops
1       ``clk_core``  489     yes        ``u_shard0`` chain 1 (302 flops), then top flops
2       ``clk_core``  489     yes        ``u_shard1`` chain 0, then top flops
3       ``clk_core``  522     no         ``u_shard1`` chain 1, then top flops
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
signed-off layouts of release 1.2 counted 177 of 6,522 cells SLVT in a shard (2.7%), 2,330 of
11,766 at the top (19.8%) and 3,038 of 37,854 in the whole block (8.0%), against at most 32%.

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

None for release 1.5. Its three mended tops, ``nrt_top_eco3``, ``nrt_top_1150`` and ``nrt_top_4k``,
gave SIGNOFF PASS in their recorded whole runs, and every own check passes on the three blocks, the
request lag at the bridge's synchronizers (``make check-reset-lag``) and the masks against each base
layout among them (``runs/release_1.5.rst``). Releases 1.0 to 1.4 carry the bridge's fault (section
Changes in release 1.5). The figures below are those of release 1.2's layouts, which release 1.5
changes only as that section says.

The shard, release 1.0's top and the ECOs of releases 1.1 and 1.2 gave SIGNOFF PASS in their
whole runs, and the project's own checks pass on release 1.2's layouts:

* flat timing of the whole block at +4.9 ps setup (SS) and +11.5 ps hold (FF) in ``func``, and
  +121.2 ps and +11.5 ps in ``shift`` (``make check-flat-timing``)
* the block's Liberty arcs within 1.2 ps of flat timing (``make handoff-arcs``, with the instance
  derated)
* the hand-off SDC within each port group's bound of sign-off, at most 0.298 ps apart
  (``make handoff-sdc-check``)
* LEF and pin orders equal to release 1.0's (``make check-release-views``)
* no mask below M1 and none of V7 to M9 changed against release 1.1 (``make check-mask-layers``)
* the summed drop, SLVT share, scan shift and four-state reset runs as above.

The 1.15 GHz grade's shard and top gave SIGNOFF PASS in their whole runs as well, and every own
check passes on the grade's layouts (``make own-checks-1150``): flat timing at +20.3 ps setup (SS)
and +14.6 ps hold (FF) in ``func`` and +137.1 ps and +14.6 ps in ``shift``, the block's Liberty
arcs within 3 ps of flat timing, the hand-off SDC within its bounds, and LEF and pin orders equal to
release 1.0's.

The shard's pin budgets against flat timing in all four positions are in the shard pin budgets
document (release 1.2's). The grade's shard budgets and their measured split are in the
specification's section on release 1.3.
