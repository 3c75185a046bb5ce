Integration notes
=================

Ucluelet-NRT is delivered as one hard block, ``nrt_top``, with four copies of the shard
partition ``nrt_shard`` inside it. Chip integration sees only the top: its LEF, its Liberty
timing model at each corner, its GDS and its flat netlist. This page says what the chip
must provide around the block and where each view comes from. The ports and registers are
specified in the interface specification, and the pin positions in the pipe pin orders.

Views
-----

``make handoff`` builds every view from a clean checkout into ``build/handoff/``. Nothing
there is committed, since every view is generated from the committed sources.

==================  ============================  ==================================================
View                File                          Made from
==================  ============================  ==================================================
GDS                 ``nrt_top.gds``               the routed top with the shard's GDS merged in
Flat netlist        ``nrt_top.v``                 the routed top and the routed shard netlists
LEF                 ``nrt_top.lef``               the routed top: outline, pins, obstructions on
                                                  M1 to M7, supply pins on M9
Liberty             ``nrt_top_{slow,typical,fast}.lib``  one timing session per corner, from the
                                                  functional constraints without the driving cell
SPEF                ``nrt_top.spef``, and         extraction of the routed top and shard, one
                    ``nrt_shard.spef``            file for each level
SDC                 ``nrt_top.func.sdc``,         the constraints of each mode as signed off
                    ``nrt_top.shift.sdc``
==================  ============================  ==================================================

The shard partition's own abstract (``nrt_shard.lef`` and its three Liberty views) is
built on the way and used by the top. Chip integration needs it only to time the block
flat, with the shard's SPEF read into each of ``u_shard0`` to ``u_shard3``.

Clocks and resets
-----------------

``clk_core`` runs at 943 ps (1.06 GHz) and enters at the south centre of the die.
``clk_mgmt`` runs at 5 ns and enters with the management port on the north edge. The two
are asynchronous, and the block synchronizes every signal between them. In scan shift both
run at 10 ns with ``scan_en`` high.

The Liberty model includes the block's clock insertion delay from the ``clk_core`` pin to
the pipe port registers. The pipe budgets of 615 ps (65% of the period) count from the
mean clock arrival at those registers, as sign-off measures them, so the chip's
forwarding stages must be timed against the Liberty model, not against an ideal clock at
the pin.

``rst_core_n`` and ``rst_mgmt_n`` are active low and may change at any time; each is
synchronized inside the block. Their minimum lengths, with both clocks running, are given
in the specification, section Resets: ``rst_core_n`` low for at least 32 ``clk_core``
cycles and 4 ``clk_mgmt`` cycles, ``rst_mgmt_n`` low for at least 4 ``clk_mgmt`` cycles.
After a core reset the block clears both tables for 256 cycles and gives no slot until
then.

Pipe interfaces
---------------

Each pipe registers ``pipeN_slot`` and presents its request in the next cycle. The header
returns exactly 11 cycles after the request, with ``pipeN_rsp_valid`` high for one cycle.
The 13 header bits that the specification fixes at zero (PCP and the TPID bits that are
zero in 0x8100 and 0x88A8) are tied low inside the block and never switch.

Pipes 0 and 1 use the west edge and pipes 2 and 3 the east edge, each beside its home
shard and starting next to the spine. The orders are in the pipe pin orders, which the
make target ``pin-order-top`` writes from the placed floorplan.

Power
-----

The block's supplies are VDD and VSS, reached on M9 straps. The static drop budget of
the requirements (2.5% per rail) is shared out as 0.5% inside the shard and 2.0% at the
top, and sign-off feeds the top from bump points at a pitch of 43.2 um for each rail on
the M9 straps. The chip's bumps must be at least as dense. The estimates behind the drop
take 3.0 mW for each 256x128 memory and 2.0 mW for each 256x64 memory, active every
cycle.

Test
----

There are nine scan chains, ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 7 shift in
``clk_core``. Chain k enters shard k/2 at its own chain k mod 2 (302 flops), leaves it and
runs through a share of the top's core flops near that shard to ``scan_out[k]``, 489 or
490 flops in all. Chain 8 holds the 87 ``clk_mgmt`` flops. No chain mixes clocks. ``scan_mode`` bypasses both
reset synchronizers, so the tester controls reset from the pins, and holds every memory's
enable low. Clock gates pass the clock whenever ``scan_en`` is high.
