4K derivative layout runs 1 to 5
================================

The derivative's levels were built with ``make NRT_GRADE=4k`` on 2026-12-27 at 8 threads, from
release 1.2's sources with ``NRT_ENTRIES_PER_SHARD=1024``. Top runs were judged at placement
(``build/g4k/top/place.rpt``, the flow's timer with placement parasitics and ideal clocks), then on
the routed layout by sign-off's ``slack``, ``electrical`` and ``clocks`` groups
(``signoff run signoff/nrt_top_4k.toml --only slack,electrical,clocks``) and by the project's flat
timing (``make NRT_GRADE=4k check-flat-timing``) on that extraction and the shard's sign-off run.

Shard, first build
------------------

The shard was built once with the 1.06 GHz block's budgets. The memory placement found two pairs
and the 129.6 um width::

    memory pair 0: g_memory\[0\].u_memory.u_macro MY at 0.0, g_memory\[1\].u_memory.u_macro R0 at 30.768, channel 14.048 um
    memory pair 1: g_memory\[2\].u_memory.u_macro MY at 47.76, g_memory\[3\].u_memory.u_macro R0 at 78.528, channel 14.048 um

Synthesis gave 2,329 cells with 603 registers. Placed, the shard held 3,311 cells (475.4 um2) and
2,241 taps, 50.0% of the outline with the memories, and +140.1 ps of setup at SS. After routing and
the ECO round the flow's timer read +52.0 ps of setup and +22.9 ps of hold. Its first whole sign-off
passed every layout and timing check (setup +54.8 ps, hold +21.0 ps, 24.6 mW, 674.6 um2 of cells
routed) and failed the bench's ``test=hotspot`` run, and with it ``coverage``, ``mutants`` and
``gatesim``, which need every run to pass (see the verification document, section The 4K
derivative).

Top runs
--------

==========  ==========================================  ===============  ========================
Run         Change                                      Placement setup  Routed
==========  ==========================================  ===============  ========================
1           pipe pins 0.432 um apart from the spine     +48.5 ps         not signed
2           pins spread over each edge, 0.816 um        +18.1 ps         flow +26.2 ps, 83 pins
            apart, one strip region a pipe                               over slew or load limits
3           registers in bands of 16 pins, whole strip  -69.4 ps         stopped
            width
4           bands in the strip's outer half             +100.5 ps        sign-off +28.8 / +16.2
5           derived shard budgets, pipe input           (as run 4)       sign-off +38.8 / +9.5,
            registers 15 ps late, ECO repair routed                      flat +41.8 / +15.3
==========  ==========================================  ===============  ========================

Run 1 placed release 1.0's pipe pins at its pitch beside the spine, covering 63 um of each
95.04 um half edge. The derivative's plan spreads each edge's 290 pins over the whole edge, so
run 2 placed them 17 M4 tracks apart from the die's middle. The port registers stayed by the
spine, where their logic is, and the worst path ran from ``g_pipe[2].u_port.header_macs[94]`` to
its pin, 100 um away, with 159 ps of slew on the register's output.

Run 3 put each pipe's registers into bands of the strip, one for each 16 pins. A region keeps
every cell that is not its member out, so the inverter and the port buffer between a register and
its pin were pushed out of the strip (for ``pipe2_rsp_header[93]`` to y = 1.89 um and 96.39 um,
with the pin at 30.77 um), and placement setup fell to -69.4 ps. Run 4 gave the bands the outer
half of the strip only, and the inner half to those cells, which then stood beside their
registers (``output556`` at 293.49, 31.32 um). Placement setup rose to +100.5 ps.

First re-timing
---------------

On run 4's routed top and the shard's first sign-off run, the top's own sign-off gave +28.8 ps of
setup at SS (``pipe0_req_index[10]`` into its port register) and +16.2 ps of hold at FF, with
every register on a port path within 39.4 ps of the mean (the window is 47.2 ps). Flat timing of
both levels, by class, the tightest in ps:

==================================  =============  ============  =================
Class                               func SS setup  func FF hold  Release 1.2 setup
==================================  =============  ============  =================
top, from pipe inputs               +20.1          +34.1         +4.9
home answer from ``u_shard0`` (R0)  +34.4          (none)        +18.4
top internal                        +105.8         +16.2
scan in into ``u_shard1`` (MX)      +86.2          +68.3
==================================  =============  ============  =================

The pipe input path ends in six hold buffers before its register, so its setup and its hold at FF
share one delay. One delay step of about 15 ps at SS (SLVT ``BUFx2``) on the input registers'
clock moves about 15 ps of setup onto them and takes about 9 ps of hold at FF, and the
farthest port register stays inside sign-off's window. From run 5 on, ``TOP_PORT_INPUT_LATE=15``
adds such buffers on every clock leaf net whose registers all start at a pipe input
(``flow/nrt_top/cts_repair.tcl``), two nets of two pipes with three buffers each::

    [INFO FLW-0975] clknet_0__03610_: 13 pipe input registers at 530.2 ps, 3 delay buffers, against 523.4 ps

The shard's pins were split at the pin in every instance (``make NRT_GRADE=4k budgets-4k``):

=================  ======  =======  ========  ============  =====================
Pins               Inside  Outside  Worst     1.06 GHz      Derived for the
                   (ps)    (ps)     instance  budgets       derivative
=================  ======  =======  ========  ============  =====================
home answer        156.1   734.4    u_shard0  472 out       736 out, 179 in
command result     206.1   643.1    u_shard1  472 out       645 out, 270 in
command bus        240.6   436.0    u_shard2  472 in        unchanged
home request       175.3   308.0    u_shard1  613 in        unchanged
ring inputs        269.4   275.3    u_shard1  566 in        unchanged
ring outputs       161.0   334.4    u_shard0  566 out       unchanged
reset              493.5   197.7    u_shard1  283 in        unchanged
scan in            160.5   697.6    u_shard1  707 in        unchanged
=================  ======  =======  ========  ============  =====================

Only the home answer and the command outputs spent more outside the shard than their budget, so
only those two groups changed (``constraints/nrt_shard_4k.func.sdc``). With them the shard was
built again: +41.0 ps of setup and +22.3 ps of hold in its second sign-off run.

Run 5
-----

The ECO's repair of the limits then inserted 160 buffers in 112 nets, and 17 nets kept wires that
no longer reached their pins, so extraction stopped::

    [WARNING RCX-0570] Net _00655_ is open: its metal does not reach all its pins.
    Error: eco.tcl, 168 RCX-0577

With ``TOP_ECO_ROUTE_REPAIRS=1`` every net whose pins that repair changes loses its wires and is
routed again before timing repair (``flow/nrt_top/eco.tcl``). The whole sign-off of the top then
failed ``placement``::

    fail legal: check_placement: region placement (66): g_pipe[0].u_port.header_macs[0]$_SDFF_PP0_, ...

The bands had been drawn a pin pitch beyond their outer pins, so neighbours overlapped by 0.816 um,
and the registers in each overlap counted as outside their own region. The bands now meet on a
row edge midway between their outer pins. The rebuilt top passed ``placement``; the flow's ECO
ended at +44.7 ps of setup, +15.9 ps of hold and no pin over its limits. Flat timing on it gave
+41.8 ps of setup at SS (pipe inputs) and +15.3 ps of hold at FF (top internal), and
+146.8 ps and +15.3 ps in ``shift``. The home answers from ``u_shard0`` rose to +477.6 ps and the
tightest home answer class is ``u_shard3`` at +65.0 ps.
