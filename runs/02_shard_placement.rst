Shard placement and outline
===========================

First placement (``make place-shard``) on the first-estimate outline of
190.08 x 138.24 um:

=======================  ===========  ============  ============  ====================
Outline (um)             Cells        Utilization   WNS at SS     Global route
=======================  ===========  ============  ============  ====================
190.08 x 138.24          4,071        45.4%         +59 ps
190.08 x 120.96          4,178        51.8%         +56 ps        222 tracks over
190.08 x 120.96, fixed   4,064        51.8%         +97 ps        10 tracks over
=======================  ===========  ============  ============  ====================

Utilization counts cells, taps and memories over the core, as the specification
does. At the first estimate the shard filled only 45.4%, so the height came down
by two multiples of 8.64 um to 120.96 um, where it fills 51.8%. The memories keep
their place along the north edge, and the logic band shrinks to 37 um.

A trial global route then overflowed by 222 tracks at the mouths of the memory
pin channels, where the placer had packed cells into the channels. The floorplan
now keeps cells out of the channels and 5.4 um below them, which left 10 tracks
of overflow and free tracks everywhere else.

The worst path after the fix runs from the ring input ``x_ans_a_in_valid`` to the
return copy register, with 97 ps to spare. Before it, the worst was memory 0's
output through the vote, copy select and 8:1 select into the answer register,
with 56 ps to spare. These figures use ideal clocks and the memory's typical-only
timing view, so they are estimates.
