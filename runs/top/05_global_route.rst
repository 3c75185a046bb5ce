Top global route
================

The top's global route has ended with overflow since its first routed layout (1,013 tracks in
sign-off run 1, 1,046 in run 4), and the detailed router cleared it each time without a
violation. This record finds where it lay, fixes the cause, and routes the final layout from a
global route without overflow.

Where the overflow lay
----------------------

Both figures below are from the same database, the clock tree stage of the final layout
(``4_cts.odb`` of commit d9fe86c), routed globally with the stock flow's 30 rounds. The first
column is the platform's reserve of 25% on every layer, which all earlier top runs used.

=====  ==========  ======================  ========================
Layer  Direction   Overflow, 25% (tracks)  Overflow, final settings
=====  ==========  ======================  ========================
M2     horizontal  141                     0
M3     vertical    438                     0
M4     horizontal  152                     0
M5     vertical    343                     0
M6     horizontal  842                     0
M7     vertical    381                     0
Total              2,297 on 1,546 edges    0
=====  ==========  ======================  ========================

.. image:: ../../doc/images/nrt_top_congestion.png

The map (``flow/nrt_top/congestion_map.py`` over the 25% report) shows gcell edges over their
adjusted capacity in red where the overflow runs east to west and in blue where it runs north to
south. Two places hold all of it.

* Over the middle pair of interface memories, beside the channel. Every signal between the west
  and the east half of the spine (header buses, the command bus, the shards' home and ring pins at
  the inner corners) passes the memory pair, whose obstructions leave only M5 to M7 above them, and
  of those only M6 runs east to west. This is the M6 and M2/M4 share.
* At the four corners where the edge strips meet the spine. The pipe buses climb the 8.64 um strips
  from their port registers and turn into the spine there, on M3, M5 and M7.

Every one of those edges still had free tracks: the reserve, not the tracks, was exceeded, and the
detailed router closed each earlier layout clean.

Fix
---

``flow/nrt_top/route_settings.tcl`` sets the reserve to 10% on M2 to M6, as in the shard, where the
same reserve has routed every run clean. That left 3 tracks on 3 edges (M3 and M5) where the east
strip meets the spine, all with free tracks. M7 reaches no cell pin, so it needs no reserve for pin
access, and over the shards it is the top's only signal layer, at 3% of its tracks. With no reserve
on M7 the global route ends with none (the final congestion table of ``5_1_grt`` reads 0 on every
layer), and the incremental routes after the repairs at global route wrote no congestion report
either. Raising the rounds to 50 was tried once on the 10% setting; the router stopped at
round 21 with the same 3 tracks, so that setting was not kept.

The detailed router then closed the final layout with no violation (``5_2_route``, 0 at the last
pass), and the ECO round kept it so.
