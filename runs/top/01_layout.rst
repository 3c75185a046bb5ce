Top level from placement to GDS
===============================

The top was taken from synthesis to GDS with the routed shard's views
(``make synth-top`` through ``make gds-top``, four threads). Synthesis gave 5,127
cells with 1,585 registers, all of them swapped for scan flops after the
floorplan. The shard's GDS is merged from its ECO variant.

==========================================  =======  ==========  ========  =========  ==========
Run                                         Cells    Setup SS    Hold      GR overf.  Router DRC
==========================================  =======  ==========  ========  =========  ==========
placed views, first global route            stopped at pin access (DRT-0073, 1,896 pins)
routed views, windows of one spacing        stopped at pin access (DRT-0073, 16 pins)
memories hung on leaf nets                  14,022   -61.2 ps    n/a       1,894      0
memory clock buffers                        n/a      met         -68 ps    n/a        0
hold check of the reset pins in the flow    14,589   -35.3 ps    +12.4 ps  1,013      0
shards balanced to the registers            see ``02_signoff.rst``
==========================================  =======  ==========  ========  =========  ==========

Setup and hold are sign-off's worst over both modes, with extracted parasitics
(-68 ps is hold in shift at SS). Cells are placed cells without taps and fill.

Pin access
----------

The shard's abstract covers every layer that the shard uses with one
obstruction over the whole outline, its own pins included, so the router found
no access point on any of the 760 pins. ``flow/nrt_top/shard_lef.tcl`` writes a
copy for the top in which the M4 and M5 obstructions are opened in front of the
pin rows. Windows of one spacing still shut in the end pin of each row
(``clk_core``, ``cmd_row[127]``, ``x_req_a_out_index[0]``,
``x_ans_b_in_vote_error``), because the wide obstruction next to it asks for a
larger spacing. With 0.1 um on each side every pin is reached, and sign-off's
``routing``, ``lvs`` and ``drc`` pass on the merged GDS.

Interface memory clocks
-----------------------

The memories' clock pins come off the tree before it is built and are hung on
the register tree afterwards. Hung straight on the nearest leaf net, two
memories shared a BUFx4f with 14 registers, and the clock slew at the memory
pin reached 161 ps at SS. The path from ``u_shard0/home_ans_valid`` to the
memory enable then missed setup by 61 ps, with 29 endpoints failing::

    u_shard0/home_ans_valid to u_header.u_interface_table.g_memory[0].u_ram.u_macro/ce_in
    14   61.6335    0.2042    0.0819    1.3948 ^ clkbuf_leaf_10_clk_core/Y (BUFx4f_ASAP7_75t_L)
                    0.1611    0.0239    1.4188 ^ u_header...g_memory[0].u_ram.u_macro/clk
                                       -0.0612   slack (VIOLATED)

Each memory now has a BUFx12f of its own, fed from the input of the nearest
leaf buffer, and the path meets timing.

Reset pins in shift
-------------------

The functional constraints bound the reset pins by a maximum delay only, while
the shift mode times them as plain inputs with hold. The layout never saw that
hold check, and ``rst_core_n`` to ``u_core_reset.first`` missed it by 48 ps at
SS in shift. The layout steps now read ``build/top/flow.sdc``, which adds the
shift mode's hold check on both reset pins (``flow/nrt_top/flow_hold.sdc``) and
leaves ``scan_en`` free so that the scan paths get hold repair too. Hold in
shift then passed at every corner (+37 ps at SS).

Shard clock arrival
-------------------

The tree builder balances the shards by its own estimate of the tree. By the
timer, with derates and the gated branches, the top's registers came about
450 to 500 ps after the clock pin at SS, and the shards' registers (pin arrival
plus the 217 ps of insertion that the slow view gives) 100 to 140 ps earlier.
Every path into a shard lost that much, and the reset from
``u_core_reset.second`` to the four shard pins missed setup by 35 ps::

    u_shard3/clk_core at 0.146 ns, u_core_reset.second/CLK at 0.484 ns
    u_core_reset.second$_DFF_P_/QN to u_shard3/rst_core_n   -0.0353   slack (VIOLATED)

The post-tree hook now measures both at the slow corner and puts a chain of
BUFx4f in front of each shard's clock pin until the shard's registers meet the
mean arrival of the top's. Six or seven buffers a shard bring them within 13 ps
of the mean at SS and 16 ps at FF.

That run then failed the port skew of ``clocks``: the tree builder counts the
branches behind clock gates as balanced, and by the timer 153 of the 535 port
registers came up to 93 ps before the mean at SS (limit 47 ps)::

    fail port_skew/func/SS/clk_core: 0.093276 ns (at most 0.04715),
         g_pipe[3].u_port.drop$_DFF_P_/CLK at 0.4125, mean 0.5058; 153 of 535 port registers over

The same early registers took nine hold buffers on each ``pipe1_req_index``
input and missed setup by 37 ps. The hook now also delays every leaf net whose
registers come before the mean, by one BUFx4f for each 22 ps. From 15 ps early
on (18 leaf nets, 38 buffers) the port skew fell to 55 ps at SS, with 72
registers over, and passed at TT and FF. The threshold is now 10 ps.

The same run failed ``electrical`` on four pipe inputs that drove logic with no
buffer, because a repair had bypassed their port buffers. The hook marks every
port buffer do-not-touch before repair.

=========================  ========  ========  ===========  ==============
Clock tree (SS)            Mean      Skew      Port regs    Shard regs
=========================  ========  ========  ===========  ==============
stock tree                 503 ps    165 ps    68 ps off    -97 to -101 ps
shards and leaves evened   490 ps    68 ps     39 ps off    -13 to +3 ps
=========================  ========  ========  ===========  ==============

Figures are from ``build/top/cts.clock`` (``flow/nrt_top/clock_report.tcl``) on
the database after the tree, with placement parasitics.

Scan chains
-----------

Chains 0 to 7 shift in ``clk_core``. Chain k enters shard k/2 at its
``scan_in[k%2]``, leaves by its ``scan_out[k%2]`` and then runs through a share
of the top's core flops to ``scan_out[k]``. The top's core flops are cut into
four sectors around the die centre, one for each shard's quadrant, and each
sector into two halves, ordered by nearest neighbour from the shard's scan
output. Chain 8 holds the ``clk_mgmt`` flops. Each synchronizer's first stage is
placed right ahead of its second stage, so none ends a chain.

The first stitch ran the top's flops ahead of the shard, into the shard's
``scan_in``. Equivalence and the RTL comparison then failed on the eight shard
scan inputs, which the RTL wires straight to ``scan_in[7:0]``, and
``[[inserted]]`` can name ports only. With the shard first, the shard's inputs
stay as in the RTL.

=====  =========  ==========  =========  =====
Chain  Clock      Shard       Top flops  Total
=====  =========  ==========  =========  =====
0      clk_core   u_shard0    188        490
1      clk_core   u_shard0    187        489
2      clk_core   u_shard1    187        489
3      clk_core   u_shard1    188        490
4      clk_core   u_shard2    187        489
5      clk_core   u_shard2    187        489
6      clk_core   u_shard3    187        489
7      clk_core   u_shard3    187        489
8      clk_mgmt               87         87
=====  =========  ==========  =========  =====

Each shard chain holds 302 flops. The chain order is in the flow's report
``scan_chains.txt``.
