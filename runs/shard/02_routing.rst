Shard routing
=============

``make route-shard`` routes the shard on M2 to M6 with the flow's global and
detailed router. Three things stood between the first route and a clean one.

The memory pairs stood back to back, and the detailed router left three M4
spacing markers on the shared edges, between the memories' own shapes:

.. code-block:: text

    violation type: Metal Spacing
        srcs: inst:g_memory\[1\].u_memory.u_macro inst:g_memory\[2\].u_memory.u_macro
        bbox = (47.4880, 36.9600) - (47.5200, 120.9600) on Layer M4

The floorplan now leaves 0.27 um between pairs and takes it from the channels,
which stay 13.8 um wide.

Global routing then left a few gcell edges over capacity in the logic below
the middle memory pair, where the memory buses meet the logic. Every edge
still had free tracks, and the detailed router closed anyway, but the route
must not overflow. Lower reserves alone brought it down to one track. With
the placement density at 0.50 in place of 0.62, the logic spreads out and a
reserve of 10% on every layer routes without overflow
(``flow/nrt_shard/route_settings.tcl``).

=====================================  ========  ==================
Setting                                Overflow  Router violations
=====================================  ========  ==================
pairs abutting, density 0.62, 25%      11        3
pairs apart, density 0.62, 25%         5         0
M2 and M4 15%, others 25%              2         0
10% on every layer                     1         0
density 0.50, 10% on every layer       0         0
density 0.50, 25% on every layer       128       0
=====================================  ========  ==================

The ECO round (``make eco-shard``) on the routed database found no setup,
slew or load miss, and 20 ends (scan inputs mostly) that met hold by less than
the 20 ps margin, at +17.9 ps. It added 419 hold buffers, resized 236 cells and
routed 1,243 nets again, with no violation left. Setup went from +48.7 to
+49.1 ps and hold to +23.4 ps, in the router's own extraction. Each route
step took a few seconds.
