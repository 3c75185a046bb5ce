Flat timing across both levels
==============================

``make check-flat-timing`` times the routed top with the four shards' routed netlists and
parasitics (``read_spef -path`` for each instance), in ``func`` and ``shift`` at SS and FF, with
the sign-off constraints of the top (5% OCV, 28 ps and 8 ps uncertainty). Before this work it
failed on the layouts of top sign-off run 6 and shard run 7, while each level passed alone.

Failing paths
-------------

Four classes failed, all of them at the top's ports::

    Endpoint: pipe0_rsp_header[125] (output port clocked by clk_core)
                   539.3  539.3   clock network delay (propagated)
                         743.5   data arrival time
                   346.9 1289.9   clock network delay (propagated)
                         1277.2 ^ u_shard0/g_memory[7].u_memory.u_macro/clk (fakeram_256x128)
                  -615.0  662.2   output external delay
                          -81.3   slack (VIOLATED)

    Endpoint: g_pipe[1].u_port.index[6]$_SDFF_PP0_  (from pipe1_req_index[6])
                   346.9  346.9   clock network delay (propagated)
                  485.1  485.1   clock network delay (propagated)
                          -26.8   slack (VIOLATED)

The top's sign-off run 6 timed the same output path at +62.2 ps (``output_setup/func/SS``),
against the register ``g_pipe[2].u_port.header_macs[7]`` as the reference of the port budgets.
The shard's sign-off does not see these paths.

Diagnosis
---------

The port budgets count from the mean clock arrival at the registers. At the top that mean is
over the top's own registers (473 ps at SS); in the flat session it is over every register of the
block, and the shards' 2,416 registers were clocked at 326 ps, 147 ps ahead of the top's. The
flat reference therefore moved about 130 ps early, which cost every output path that much setup
and every input path that much hold.

The shards were early because the top balanced each shard's clock pin to the insertion delay in
the shard's slow view, the first value of ``max_clock_tree_path``: 275 ps. That arc is the latest
sink of the shard's tree, its memory 0 clock pin, while the shard's registers sit at 113.6 ps
(mean, SS). The view was right; the top read the wrong figure from it. The paths between the
levels (ring links, home request and answer, command bus, reset, scan) all passed before, so no
budget was at fault; the home answer into the interface memories had only +25.9 ps, with the
147 ps of skew in its favour.

The 138 drivers without parasitics were full adders' carry outputs that drive nothing, so there
is no wire to extract. The check now counts those apart and fails on any driver with a load that
has no parasitics; there is none.

Fix
---

``flow/nrt_shard/abstract.tcl`` writes the shard's mean register insertion beside its views
(``nrt_shard_slow.insertion``, 113.56 ps), and ``flow/nrt_top/cts_repair.tcl`` aims each shard's
delay chain at the top's mean less that figure, keeping the last buffer only where it lands
closer. The shards' registers now sit 7 ps early to 8 ps late against the top's mean of 496.5 ps
(``FLW-0965`` in the top's clock tree log). The budgets and the shard's constraints were left as
they were: flat timing shows every shard pin within its budget in all four positions
(``doc/shard_pins.rst``), and the shard keeps its own margins (inside each shard, hold is 22.8 ps
at FF in flat timing against 21.8 ps alone).

Before and after
----------------

Worst slack in ps, before (layouts of top run 6 and shard run 7) / after (top run 7 and shard run
8), with the total negative slack of the class in brackets where it fails. Each endpoint is
counted once, in the class of its worst path, so a class appears only where it carries some
endpoint's worst path (``..`` otherwise). Setup at FF and in ``shift`` passed by over 90 ps in
both.

.. list-table::
   :header-rows: 1

   * - Class (worst over instances and lanes)
     - func SS setup
     - func SS hold
     - func FF hold
     - shift SS hold
     - shift FF hold
   * - clear_done from shard
     - .. / 424.4
     - 199.2 / ..
     - 91.8 / ..
     - 199.2 / ..
     - 91.8 / ..
   * - command bus into shard
     - 252.0 / ..
     - 321.7 / 122.2
     - 166.7 / 58.5
     - 321.7 / 122.2
     - 166.7 / 58.5
   * - command result from shard
     - .. / 337.3
     - 65.7 / 98.3
     - 31.0 / 48.1
     - 65.7 / 98.3
     - 31.0 / 48.1
   * - home answer from shard
     - 25.9 / 66.2
     - 162.6 / 136.2
     - 75.2 / 66.4
     - 162.6 / 136.2
     - 75.6 / 66.4
   * - home request into shard
     - 225.3 / 338.1
     - 351.9 / 176.1
     - 192.8 / 93.7
     - 357.8 / 176.1
     - 198.3 / 93.7
   * - inside shard
     - 83.9 / 83.9
     - 52.1 / 52.1
     - 22.8 / 22.8
     - 52.1 / 52.1
     - 22.8 / 22.8
   * - reset into shard
     - 92.0 / 162.2
     - 331.0 / 197.9
     - 184.7 / 115.8
     - 229.1 / 199.0
     - 137.1 / 123.1
   * - ring link, answer lane A
     - .. / ..
     - 186.6 / 140.8
     - 94.6 / 64.0
     - 186.6 / 140.8
     - 94.6 / 64.0
   * - ring link, answer lane B
     - .. / ..
     - .. / 128.1
     - .. / 59.2
     - .. / 132.7
     - .. / 61.5
   * - ring link, request lane A
     - 502.8 / 466.2
     - 175.7 / 137.0
     - 87.4 / 65.1
     - 175.7 / 137.0
     - 87.4 / 65.1
   * - ring link, request lane B
     - 485.0 / 454.1
     - .. / ..
     - .. / ..
     - .. / ..
     - .. / ..
   * - scan chain from shard into top
     - 527.5 / 612.2
     - 171.9 / 109.7
     - 88.0 / 52.7
     - 171.9 / 109.7
     - 88.0 / 52.7
   * - scan in into shard
     - 105.0 / 116.9
     - 132.9 / 78.3
     - 78.4 / 42.3
     - 132.9 / 78.3
     - 78.4 / 42.3
   * - top internal
     - 28.7 / 144.9
     - 37.1 / 35.1
     - 14.7 / 14.5
     - 37.1 / 35.1
     - 14.7 / 14.5
   * - top, from management port
     - 2643.1 / 2637.2
     - 46.7 / 42.4
     - 19.4 / 17.1
     - 46.7 / 42.4
     - 19.4 / 17.1
   * - top, from pipe inputs
     - 129.7 / 15.9
     - -26.8 (-829) / 79.5
     - -23.7 (-973) / 33.8
     - -26.8 (-829) / 79.5
     - -23.7 (-973) / 33.8
   * - top, from reset pins
     - 766.1 / 777.4
     - .. / ..
     - .. / ..
     - -34.7 (-35) / 36.2
     - -24.1 (-24) / 16.6
   * - top, from scan ports
     - 2319.6 / 2341.5
     - 68.9 / 50.3
     - 30.7 / 20.6
     - 68.9 / 50.3
     - 30.7 / 20.6
   * - top, to management port
     - 2726.6 / 2726.6
     - 118.2 / 119.1
     - 59.4 / 60.0
     - 118.2 / 119.1
     - 59.4 / 60.0
   * - top, to pipe outputs
     - -81.3 (-9206) / 40.9
     - 149.1 / 36.2
     - 77.7 / 10.4
     - 149.1 / 36.2
     - 77.7 / 10.4
   * - top, to scan ports
     - -37.1 (-61) / 103.1
     - 124.3 / 76.4
     - 64.9 / 24.9
     - 124.3 / 76.4
     - 64.9 / 24.9

After the fix, every session passes::

    pass  func slow: setup 15.9 ps, hold 35.1 ps, 13413 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (138 outputs that drive nothing have no wire)
    pass  func fast: setup 143.1 ps, hold 10.4 ps, 13413 endpoints, 4 shards, ...
    pass  shift slow: setup 182.7 ps, hold 35.1 ps, 13465 endpoints, 4 shards, ...
    pass  shift fast: setup 537.1 ps, hold 10.4 ps, 13465 endpoints, 4 shards, ...

The top's own sign-off (run 7) read +28.5 ps setup at SS and +14.5 ps hold at FF. Flat timing
reads 12.6 ps less setup at the pipe inputs and 4 ps less hold at the pipe outputs: its mean also
counts the shards' registers, which now lie within 8 ps of the top's, and the memories' clock
pins. The full table by instance and lane for the final layouts is ``04_flat_timing_classes.rst``.

A clean build, and the clock ECO
--------------------------------

Runs 7 and 8 were made on a working build whose shard placement stage had last run at another
thread count. A build from a clean checkout at the default eight threads placed the shard a little
differently (same outline and netlist), and on it both levels passed their whole sign-off (shard
run 9, top run 8) while flat timing missed setup at the pipe 2 inputs::

    FAIL  func slow: setup -5.9 ps, hold 19.2 ps, 13388 endpoints, 4 shards, ...

    Endpoint: g_pipe[2].u_port.index[1]$_SDFF_PP0_  (from pipe2_req_index[1])
                   523.6  523.6   clock network delay (propagated)
                   615.0 1138.6 v input external delay
                   452.4 1395.4   clock network delay (propagated)
                           -5.9   slack (VIOLATED)

The class table showed nothing else below +20 ps. The block model's report of the same layouts
gave the cause: the mean over the top's registers was 457.1 ps from the pin at SS and the mean over
every register 476.4 ps, so the shards' registers lay about 32 ps behind the top's. The tree step
balances each shard's pin on placement estimates of the wires, and routing sped up the top's tree
by some 38 ps while the delay chains, mostly cell delay, kept their time. In the working build the
same effect was 15 ps and left positive slack.

The stamps now record the thread count, so that a stage runs again when it changes, and the top's
ECO (``flow/nrt_top/eco.tcl``) sets the chains again on the routed, extracted design: it measures
the top's register mean and each shard's pin, takes out or puts in chain buffers of 25 ps next to
the pin, and routes the touched nets again. It took one buffer out of three chains::

    [INFO FLW-0971] u_shard0: registers at 499.7 ps against a mean of 472.7 ps, -1 delay buffers of 25.8 ps
    [INFO FLW-0972] u_shard0: registers at 483.2 ps against a mean of 472.7 ps on the routed tree

A first build with the ECO (top run 9) was made in the working build, whose top had been placed
and repaired while the shard's fast view still came from the earlier shard layout: the top's
stamps listed only the slow view. It passed (flat +3.6 ps setup), but it was not what a clean
checkout builds, so the stamps now also list the fast view and the insertion, and the top was
built again. It now equals a clean build's, DEF for DEF. On these final layouts (shard run 10,
top run 10) every session passes::

    pass  func slow: setup 4.4 ps, hold 39.7 ps, 13388 endpoints, 4 shards, 0 loaded drivers without parasitics, 0 partly annotated (113 outputs that drive nothing have no wire)
    pass  func fast: setup 140.2 ps, hold 11.6 ps, 13388 endpoints, 4 shards, ...
    pass  shift slow: setup 247.9 ps, hold 34.0 ps, 13442 endpoints, 4 shards, ...
    pass  shift fast: setup 554.9 ps, hold 11.6 ps, 13442 endpoints, 4 shards, ...

The ECO took margin from the top's own sign-off: +13.2 ps setup at SS and +9.7 ps hold at FF in
run 10, against +28.5 ps and +14.5 ps in run 7, both still positive. The shards now sit 10 to 12 ps
behind the top's mean, half a chain buffer, which is the step of this fix; flat timing's setup at
the pipe inputs (+4.4 ps) is the thinnest figure of the release.

Final layouts by class, worst slack in ps (the per-instance table is ``04_flat_timing_classes.rst``):

.. list-table::
   :header-rows: 1

   * - Class (worst over instances and lanes)
     - func SS setup
     - func SS hold
     - func FF hold
     - shift SS hold
     - shift FF hold
   * - clear_done from shard
     - 389.1
     - ..
     - ..
     - ..
     - ..
   * - command bus into shard
     - ..
     - 119.3
     - 58.3
     - 119.3
     - 58.3
   * - command result from shard
     - 301.8
     - 104.2
     - 49.7
     - 104.2
     - 49.7
   * - home answer from shard
     - 19.0
     - 124.7
     - 55.9
     - 124.7
     - 55.9
   * - home request into shard
     - 333.9
     - 201.7
     - 111.1
     - 201.7
     - 111.1
   * - inside shard
     - 86.6
     - 54.3
     - 20.5
     - 54.3
     - 20.5
   * - reset into shard
     - 163.3
     - 237.2
     - 135.3
     - 222.2
     - 131.0
   * - ring link, answer lane A
     - ..
     - 148.1
     - 73.2
     - 148.1
     - 73.2
   * - ring link, answer lane B
     - ..
     - 132.2
     - 69.1
     - 148.2
     - 71.3
   * - ring link, request lane A
     - 497.2
     - 130.1
     - 64.6
     - 130.1
     - 64.6
   * - ring link, request lane B
     - 489.2
     - ..
     - ..
     - ..
     - ..
   * - scan chain from shard into top
     - 597.8
     - 112.4
     - 52.0
     - 112.4
     - 52.0
   * - scan in into shard
     - 121.3
     - 81.1
     - 44.2
     - 81.1
     - 44.2
   * - top internal
     - 121.1
     - 39.7
     - 14.8
     - 39.7
     - 14.8
   * - top, from management port
     - 2659.4
     - 44.2
     - 18.3
     - 44.2
     - 18.3
   * - top, from pipe inputs
     - 4.4
     - 81.0
     - 36.2
     - 81.0
     - 36.2
   * - top, from reset pins
     - 746.5
     - ..
     - ..
     - 34.0
     - 15.1
   * - top, from scan ports
     - 2345.6
     - 50.5
     - 21.6
     - 50.5
     - 21.6
   * - top, to management port
     - 2735.7
     - 126.1
     - 67.6
     - 126.1
     - 67.6
   * - top, to pipe outputs
     - 26.3
     - 63.4
     - 11.6
     - 63.4
     - 11.6
   * - top, to scan ports
     - 72.8
     - 80.8
     - 35.7
     - 80.8
     - 35.7
