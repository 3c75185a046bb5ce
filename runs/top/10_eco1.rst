Release 1.1: the interface error capture as an ECO on the routed top
=====================================================================

Release 1.1 adds ``IF_CAPTURE`` and moves ``ID`` to 0x4E52_5402 without rebuilding the top. The
ECO starts from release 1.0's final database (``6_final.odb`` of top run 10, as the top's own ECO
stage left it) and ends in the flow's variant ``eco1``, whose final stage writes the DEF, netlist
and merged GDS that sign-off reads. The shard is release 1.0's. The figures below come from the
whole sign-off run of ``signoff/nrt_top_eco1.toml`` on that layout (run 1 of the ECO, recorded in
``runs/signoff.csv``), from ``make own-checks`` on it, and from the ECO's own log.

.. image:: ../../doc/images/nrt_top_eco1.png
   :width: 640
   :alt: the ECO's cells on the top's floorplan

The picture (``make picture-eco1``) draws the shards and memories as outlines, the ECO's new cells
in red and the spare cells in blue, each at least 2 um wide so that it shows at this scale. The new
cells gather at the register block and header assembly on the spine, and a few sit in the channel up
to the bridge's read data register at the north edge.

The patch
---------

``flow/nrt_top_eco1/patch.py`` compares release 1.0's routed netlist with the patched RTL
synthesized again. It simulates both on biased random values of their common sources, so that
signals that may be equal can be paired, and then proves every pairing with the SMT solver before
it uses it: that each endpoint taken as unchanged is unchanged (3,751 proofs), and that each base
net where a new cone is cut carries the same function, or its complement, as the new netlist's net
(429 proofs). Thirteen endpoints changed, bits 0 to 9, 16, 17 and 31 of the bridge's read data
register, whose read-back multiplexer gained address 0x0009 and whose bits 0 and 1 carry the new
``ID``. Thirty-three registers are new: the egress index carried two stages behind the merge (20)
and ``IF_CAPTURE`` itself (13). The patch copies 149 gates and the 33 registers, and removes the 114
gates of the old read-back cones that are left without a load::

    endpoints compared: 3797 new netlist, 3764 base
    proofs: 3751 of unchanged endpoints, 429 of cut points
    changed endpoints: 13
    new registers: 33
    new logic cells: 149
    base cells left without a load: 114

The first patch trusted the random signatures alone. It found two changed endpoints where there are
thirteen, and sign-off's ``equiv`` then failed 25 registers (the read data bits and the new
registers). On random values a write to address 0x0009 never happens, so the clearing write and the
new read-back terms looked constant and were tied off. Every cut point and every unchanged endpoint
is now proved, and constants come only from tie cells of the new netlist.

The ECO stage
-------------

``flow/nrt_top_eco1/eco.tcl`` applies the patch in one session:

* The new cells start at the mean position of the cells they connect to, and legalization moves
  only them, with every other cell locked. The new registers are the top's scan flops (``SDFHx1``)
  under the RTL's register names.
* Each new register joins the nearest leaf of the ``clk_core`` tree and of the ``scan_en`` tree.
  The 33 registers join one chain, chain 3, before ``u_registers.u_misses.count[11]``, in the order
  of a path through them. Chain 3 grows from 489 to 522 flops.
* 136 spare cells, 8 groups as the specification gives them, are placed by the register block (2),
  header assembly (2) and in each edge strip (1), with every input on the group's tie cell and
  ``dont_touch`` set.
* Only the touched nets are routed again: 585 nets (new and spare cells, moved pins, the clock and
  scan enable leaves, the chain link). The router took up 685, some neighbours included, and ended
  with no violation.
* On extracted wires the shards' registers lie 8.6 to 10.9 ps after the mean of the top's
  registers, as in release 1.0, within half a 25 ps chain buffer, so the chains stay as they are::

      u_shard0: registers at 483.6 ps against a mean of 473.9 ps, +0 delay buffers of 25.8 ps
      u_shard1: registers at 484.8 ps against a mean of 473.9 ps, +0 delay buffers of 25.4 ps
      u_shard2: registers at 482.6 ps against a mean of 473.9 ps, +0 delay buffers of 25.4 ps
      u_shard3: registers at 484.4 ps against a mean of 473.9 ps, +0 delay buffers of 25.6 ps

Two trials were taken back. The new registers were first created with their names as written, and
the database read the brackets as bus bits, so 81 nets came out of extraction only partly annotated
and the registers did not pair with the RTL. They now take the escaped form that the netlist reader
gave every other register. A round that gave every new gate with an output slew over 100 ps the next
drive strength (33 gates) made the read-back path slower, not faster: the wider cells were legalized
further away, and 16 pins went over the slew limit (0.43 ns against 0.32 ns). It was dropped.

Frozen check
------------

``[frozen]`` starts from release 1.0's final DEF and keeps ports, pins, pin order, outline and the
placement of every cell. The 114 removed gates stand under ``except``, written from the patch by
``make frozen-eco1``::

    PASS  frozen       6 of 6 items passed
    cells_added 318, cells_removed 114, cells_resized 0, cells_moved 0, nets_rerouted 685

The goals bound cells added at 350, removed at 130, moved at 0 and nets routed again at 800. All
pass.

Before and after
----------------

==============================================  ====================  =================
Figure                                          Release 1.0 (run 10)  Release 1.1 (ECO)
==============================================  ====================  =================
setup, func SS (top sign-off)                   +13.2 ps              +12.5 ps
hold, worst of both modes at SS and FF          +9.7 ps               +10.3 ps
hold, func FF                                   +14.8 ps              +14.8 ps
setup, shift SS (the read data crossing bound)  +247.8 ps             +152.3 ps
flat setup, func SS (pipe inputs)               +4.4 ps               +4.9 ps
flat hold, func FF                              +11.6 ps              +11.5 ps
flat setup, shift SS                            +247.9 ps             +150.3 ps
placed cells of the top (no taps or fill)       11,562                11,766
registers of the top                            1,585                 1,618
synthesized cells of the top                    5,129                 5,256
IR drop, VDD, top                               1.31%                 1.31%
power on the workload run, TT (estimate)        216.9 mW              217.0 mW
DRC beyond the stock rules, LVS                 clean, clean          clean, clean
==============================================  ====================  =================

The three thinnest figures of release 1.0 hold within 2 ps: flat setup at the pipe inputs gained
0.5 ps, the top's setup lost 0.7 ps and its hold gained 0.6 ps. The figure that fell is the worst
setup of the shift mode. In both modes the bridge's read data register is bounded at one core period
from the captured address (``set_max_delay 943``), and in ``shift`` nothing else comes close. The
rebuilt read-back cones run from the address registers through the new decoder to the read data
register at the north edge, and the path grew from about 695 to 775 ps (slack 132.7 ps in the flow's
extraction, 152.3 ps in sign-off's). It is not won back. Upsizing the new gates made it worse, and a
repair that changes only the new cells found nothing to do at that slack.

Flat timing by class is in ``10_eco1_classes.rst``, generated by ``scripts/compare_classes.py``
from both releases' ``make check-flat-timing`` reports. The classes that moved by more than 2 ps:

===========================================  ==============  ============  ============  ======================================
Class                                        Check           1.0 (ps)      1.1 (ps)      Cause
===========================================  ==============  ============  ============  ======================================
top internal                                 shift SS setup  +247.8        +150.2        the rebuilt read-back cones (above)
top internal                                 func SS setup   +121.1        +101.8        ``clear_done`` into the interface
                                                                                         memories' write data: the new read-
                                                                                         back cone reads the register's own
                                                                                         output, far from the cone
reset into each shard                        func SS setup   +163.3        +147.4        the capture's reset is cut at the
                                                                                         synchronizer's output, the root of the
                                                                                         reset tree, which it loads
scan in into ``u_shard1``                    func SS setup   +143.7        +128.7        ``scan_in[3]``'s wire, routed again
                                                                                         past the new cells in the north
                                                                                         channel
top, to the management port                  func SS setup   +2,735.7      +2,728.0      not traced
home answer from ``u_shard2``, ``u_shard3``  func FF hold    +55.9, +72.0  +28.9, +35.8  new endpoints: the merged egress index
                                                                                         into ``entry_egress``
===========================================  ==============  ============  ============  ======================================

Every one of them keeps more than 28 ps, and none is among the block's thinnest paths. The
scan-in, reset and home-answer classes improved by less than 7 ps elsewhere.

A third trial chose, among the base nets that carry a signal, the copy driven nearest to the
endpoint, so that a new cone would not load a tree's root (``u_core_reset.second`` for the
capture's reset, ``clear_done`` for the read-back). It cleared the reset and management classes
and took the shift-mode crossing to +189.4 ps, but the nearer copies are later ones: flat hold
at FF fell from +11.5 to +9.2 ps, the top's hold from +10.3 to +9.2 ps, and the pipe output class
lost 9 ps of setup (+26.3 to +17.2 ps). Since those are the thin figures, the plain choice (a
register's own output before its buffered copies, then the fewest loads) was kept.

Not checked
-----------

* The spare cells are not used by any test: they are tied off and outside every chain. Their count
  and kinds follow the specification's estimate of a small register or header change.
* The ECO's placement is by connection, not by timing. The read-back path shows the cost.
