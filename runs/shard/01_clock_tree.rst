Shard clock tree
================

``make cts-shard`` builds the tree against the slow and the fast corner at
once. The memories' clock pins are taken off the clock before the tree is
built and joined to it afterwards, so that the tree builder does not give them
a macro tree of their own. The constraints are then read again, so the port
delays count from the registers' mean arrival, and setup and hold are
repaired against the built tree.

Memory clocks
-------------

The first try hung each memory on a copy of the leaf buffer nearest its clock
pin, fed from the same net. Five of the eight memories landed on leaves behind
the answer and command clock gates, which would have stopped them with those
gates, and each copy drove up to 187 ps of unbuffered wire at the fast corner
up to the pin at the top of its memory. Hold into the memory pins then missed
by 118 ps, and the hold repair stopped at its buffer cap:

.. code-block:: text

    187.58  285.59 ^ g_memory[0].u_memory.u_macro/clk (fakeram_256x128)
    final |  1 | 1506 | 0 | +1.1% | -22.088 | -25.462 | g_memory[0].u_memory.u_macro/wd_in[22]
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 1506 buffers

Each memory now gets its own buffer on a branch from the ungated trunk, and
``repair_clock_nets`` buffers the long wires every 60 um. The clock enters at
the south-east corner and the farthest memory pin lies 290 um away, so the
memories are still clocked 45 to 160 ps after the registers at the slow corner
once routed. The hold repair on the shared write bus pays for that.

Register skew
-------------

The third whole sign-off run passed the port skew check by only 2 ps: one
register sat 45 ps ahead of the mean at the slow corner, against 47 ps
allowed. Every register is a port register
here, since the reset and the scan enable reach them all. Three causes were
found and removed:

- The tree builder spent skew on data paths within its 30 ps limit. Built
  without timing, the tree is balanced to 6 ps.
- The memory buffers hung straight on the clock port's net, and their wires
  slowed the port's edge.
- ``repair_clock_nets`` also buffered the port's net, which put a BUFx3 ahead
  of half of the tree (37 ps). The tree's cells and nets are now marked
  dont_touch before the memory clocks are buffered, and stay so for every
  later repair.

.. code-block:: text

    43 regs  155.3:183.2  /wire2026(BUFx3_ASAP7_75t_L)/clkbuf_leaf_0_clk_core(BUFx12f_ASAP7_75t_L)/ICG/...
    63 regs  117.3:140.1  /clkbuf_1_0__f_clk_core(BUFx6f_ASAP7_75t_L)/clkbuf_leaf_1_clk_core(BUFx6f_ASAP7_75t_L)/ICG/...

============================================  ==========  ===========  ==========  ==========
Tree (slow corner, after the repair)          Skew        Off mean     Hold bufs   Setup WNS
============================================  ==========  ===========  ==========  ==========
max skew 30 ps, with timing                   61 ps       44 ps        898         +50 ps
no timing, memory buffers on the port net     56 ps       36 ps        746         +79 ps
no timing, memory branch, port net buffered   44 ps       28 ps        876         +57 ps
no timing, memory branch, tree dont_touch     4.6 ps      2.7 ps       1360        +50 ps
============================================  ==========  ===========  ==========  ==========

Figures are the project's clock report (``build/shard/cts.clock``) and the
flow's own timing, on placement estimates, with a hold margin of 20 ps. The
routed shard reads 12 ps of skew and 6.2 ps off the mean at the slow corner
(``build/shard/final.clock``). The scan enable has a tree of 38 buffers and
inverters in 5 levels, with at most 47 loads on a net.
