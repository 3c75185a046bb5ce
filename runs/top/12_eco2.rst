Release 1.2: the capture overrun bit as a metal-only ECO on release 1.1's spares
================================================================================

Release 1.2 adds ``IF_CAPTURE.overrun`` and moves ``ID`` to 0x4E52_5403 without changing a cell.
The ECO starts from release 1.1's final database and ends in the flow's variant ``eco2``, whose
final stage writes the DEF, netlist and merged GDS that sign-off reads. The figures below come from
the whole sign-off run of ``signoff/nrt_top_eco2.toml`` on that layout (run 1, recorded in
``runs/signoff.csv``, excerpt in ``13_signoff_eco2_run1.txt``), from ``make own-checks`` on it, and
from the ECO's own log, all of 2026-12-26.

.. image:: ../../doc/images/nrt_top_eco2.png
   :width: 560
   :alt: the spares by the register block, used and free, with the wires that the ECO routed

The picture (``make picture-eco2``) shows 27 x 28 um around the register block: every placed cell
as a grey outline, the spares that the ECO used in red, the free spares in blue, and the centre
lines of the nets whose routing changed in green. The long green lines leave the window towards the
read data register at the bridge, the address decoder and the clock and scan enable leaves.

The patch
---------

``flow/nrt_top_eco2/spare_patch.py`` compares release 1.1's routed netlist with the patched RTL
synthesized again, as release 1.1's patch did, and proves every endpoint that it takes as unchanged
(3,795 proofs). Three endpoints change: the new register's input and bits 0 (the new ``ID``) and 30
(``overrun``) of the bridge's read data register. For an endpoint that the base already drives the
script adds only the difference: a product of base nets, proved with the solver to equal the change,
joined to the old net. Random values rarely hit a read of address 0x0009, so the solver gives states
in which the endpoint changes, and a product that it refutes adds its counterexample to the
simulated states before the next search. Of the products that fit, the one fewest gates behind a
register is taken, and of nets with one function the one driven nearest the spares::

    endpoints compared: 3798 new netlist, 3829 base
    proofs: 3795 of unchanged endpoints, 32 of differences and cuts
    changed endpoints: 2
    new registers: 1 (u_registers.capture_overrun$_SDFF_PP0_)
    gates in spare kinds: 12 (INVx2 4, NAND2x1 3, NOR2x1 1, OAI21x1 4)
    they fit the 2 spare groups beside the register block
    gates made again on the spares: eco1_07882 before u_bridge.read_hold[0]: 37.4 um beyond the endpoint

The functions, with the base nets written by name::

    overrun D = reset released & not the clearing write & (overrun | (failure & valid))
    read_hold[0] D = (~access_write & ~eco1_07881) | (~_07803_ & ~_07807_ & ~access_write)
    read_hold[30] D = _08205_ | (eco1_07871 & overrun & ~access_write)

Bit 0's old last gate, ``eco1_07882``, lay 37 um beyond the read data register on the far side
from the spares, so the script makes that gate again on the spares from its own inputs. The ECO then
moves the old gate's inputs to the nearest spare group's tie net, which makes it a spare and takes
its 70 um branch off ``eco1_07881``, the read path's last decoder gate. The patch is synthesized
with every cell but the six spare kinds for logic barred (``tools/map_cells.sh``).

The ECO stage
-------------

``flow/nrt_top_eco2/eco.tcl`` applies the patch in one session, with every cell where it is:

* Spares are found by query: a ``dont_touch`` cell whose inputs all sit on one tie cell's net and
  whose outputs drive nothing. Their group is that tie cell. The two groups nearest the register
  block (0.7 and 1.0 um from its cells' mean) are taken first, the others only if these run out.
* The register takes the free ``SDFHx1`` nearest its cone's cells, each gate the free spare of its
  kind nearest the cells and spares on its nets. Every used spare keeps ``dont_touch``.
* The register's clock leaves the tie for ``clknet_leaf_20_clk_core``, the nearest leaf of the
  ungated ``clk_core`` tree, its scan enable joins ``net4065``, and it enters chain 0 before
  ``u_registers.u_lookups.count[16]``. Chain 0 grows from 490 to 491 flops.
* The router takes up the 31 nets that the change touches. Every other net is held: its shapes are
  copied into special wiring and its wire detached while the router runs, then put back as it was.
  The touched nets route on M2 to M4. The router ended with no violation.
* On extracted wires the shards' registers lie 8.3 to 10.6 ps after the mean of the top's registers,
  within half a chain buffer, so no delay chain needs a cell.
* No hold repair was needed: the ECO's worst hold was +15.1 ps, as before it.

Spares by group and kind, from the ECO's list (``6_0_eco2_spares.csv``):

===========================  ======  =====  =======  ======  ======  =======  ======  =====
Group                        SDFHx1  INVx2  NAND2x1  NOR2x1  AO22x1  OAI21x1  XOR2x1  BUFx4
===========================  ======  =====  =======  ======  ======  =======  ======  =====
registers_0, used            1       2      2        0       0       2        0       0
registers_1, used            0       2      1        1       0       2        0       0
registers_0 and _1, left     7       0      1        3       4       0        2       2
header_0 and _1, left        8       4      4        4       4       4        2       2
strip0 to strip3, left       16      8      8        8       8       8        4       4
===========================  ======  =====  =======  ======  ======  =======  ======  =====

13 of 128 spares are used and 115 left, with the freed ``NOR2x1`` (``eco1_07882``) on the tie net of
``registers_1``.

Two trials were taken back. Without the held wiring, the router moved 108 untouched nets to make
way, on every layer up to M7, although they were marked ``dont_touch`` (137 nets changed). Letting
each touched net use again the layers that its old wire reached (up to M7) made bit 0's read path
12 ps slower in the ECO's timing and did not help the other read paths, so the touched nets keep to
M2 to M4.

Mask layers
-----------

``make check-mask-layers`` compares release 1.2's GDS with release 1.1's, layer by layer. A shape
counts once for each placement in the top cell:

==========  ==============  ==========  ==============
Layer       Changed shapes  Layer       Changed shapes
==========  ==============  ==========  ==============
M1          240             V1          240
M2          1,432           V2          810
M3          1,874           V3          602
M4          878             V4          76
M5          184             V5          50
M6          76              V6          8
M7          12              V7          0
M8          0               V8          0
M9          0
==========  ==============  ==========  ==============

No layer below M1 changed (wells, fins, gate, gate cut, active, selects, local interconnect, V0, SDT
and the threshold layers), nor the cell boundary, the die area or the merge's blockage and region
layers. The 36 memory placements are unchanged. The shapes that change on M5 to M7 and V4 to V6 are
removed ones: upper segments of eight touched nets of release 1.1, which route again on M2 to M4,
and the wire of ``eco1_07882``'s output.

Frozen check
------------

``[frozen]`` starts from release 1.1's final DEF and keeps ports, pins, pin order, outline, the
placement of every cell and the base layers, and the wires, vias and fill of V7, M8, V8 and M9::

    frozen   pass  ports: 0 changes
    frozen   pass  pins: 0 changes
    frozen   pass  pin_order: 0 changes
    frozen   pass  outline: 0 changes
    frozen   pass  placement: 0 changes
    frozen   pass  base_layers: 0 changes
    frozen   pass  layer/V7: 0 changes
    frozen   pass  layer/M8: 0 changes
    frozen   pass  layer/V8: 0 changes
    frozen   pass  layer/M9: 0 changes
    frozen figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 31

The goals hold cells added, removed, moved and resized at 0 and nets routed again at 40. All pass.

Before and after
----------------

==============================================  =====================  ======================
Figure                                          Release 1.1 (ECO run)  Release 1.2 (run 1)
==============================================  =====================  ======================
setup, func SS (top sign-off)                   +12.5 ps               +12.6 ps
hold, worst of both modes at SS and FF          +10.3 ps               +10.3 ps
hold, func FF                                   +14.8 ps               +14.8 ps
setup, shift SS (the read data crossing bound)  +152.3 ps              +137.8 ps
flat setup, func SS (pipe inputs)               +4.9 ps                +4.9 ps
flat hold, func FF                              +11.5 ps               +11.5 ps
flat setup, shift SS                            +150.3 ps              +121.2 ps
flat hold, shift FF                             +11.5 ps               +11.5 ps
placed cells of the top (no taps or fill)       11,766                 11,766
IR drop, VDD and VSS, top                       1.31%, 1.16%           1.31%, 1.16%
power on the workload run, TT (estimate)        217.0 mW               217.0 mW
DRC beyond the stock rules, LVS                 clean, clean           clean, clean
block model, change of a worst port arc                                at most 0.2 ps
==============================================  =====================  ======================

The four thinnest figures hold within 0.1 ps. The figure that fell is again the read data register's
one-period crossing bound. The read path and the new register's paths, from both releases' flat
timing (``make paths-eco2``):

=============================  ==============  ===============  ===============  ===========
Paths                          Check           1.1 (ps)         1.2 (ps)         Change (ps)
=============================  ==============  ===============  ===============  ===========
read data register, bit 0      SS setup        +161.5           +189.5           +28.0
read data register, bit 0      FF hold         +113.8           +80.1            -33.7
read data register, bit 30     SS setup        +295.7           +186.1           -109.6
read data register, bit 30     FF hold         +59.1            +35.7            -23.5
read data register, every bit  SS setup        +150.2           +121.2           -29.0
read data register, every bit  FF hold         +59.1            +35.7            -23.5
overrun register, input        SS setup        none             +483.6
overrun register, input        FF hold         none             +45.2
overrun register, output       SS setup, func  none             +804.3
overrun register, output       FF hold         none             +22.2
=============================  ==============  ===============  ===============  ===========

Both modes give the same figures for these paths but the overrun register's output in ``shift``.
Bit 0 gained 28 ps, because its old last gate and its branch left the path. Bit 30 now reads the
address 0x0009 decoder (``eco1_07871``) on its way through the spares and lost 110 ps, and still
keeps 186 ps. The other bits lost 29 ps, the worst now bit 7 (+121.2 ps): ``eco1_07871`` drives two
more inputs, at the spares 46 um away, and the router took its net up again on M2 to M4. On the
worst read paths (bit 1 in release 1.1, bit 7 now) its AND5 slowed from 120 to 131 ps, the inverter
after it from 122 to 145 ps and the next gate from 92 to 108 ps. Every read path goes through that
decoder. Spreading the net over the layers that it used before (up to M7) gave the same slack in the
ECO's timing, and no other net of the base carries the decode but that inverted copy, which every
read path passes too. It is not won back, and the bound keeps 121 ps in flat timing and 138 ps in the top's
sign-off.

Flat timing by class is in ``12_eco2_classes.rst``, generated by ``scripts/compare_classes.py``
from both releases' ``make check-flat-timing`` reports. Only the class ``top internal`` in
``shift`` at SS moved by more than 2 ps, from +150.2 to +121.2 ps, for the reason above.

Not checked
-----------

* The freed ``NOR2x1`` lies by the old decoder, 74 um from its tie cell, and is not counted among the
  groups' spares. No test uses spares.
* Sign-off's mutants drew none of their 50 in the overrun logic; three faults stand in
  (``[[fault]]`` in the configuration), each caught by the bench.
