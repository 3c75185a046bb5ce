Top placement
=============

The top placed with the shard's abstract taken from the placed shard
(``make place-top``).

=========================  ======  =============  ===========  ==========
Run                        Cells   WNS at SS      TNS          Overflow
=========================  ======  =============  ===========  ==========
macro placer fences        failed (GPL-0303)
second placement           7,192   -84.7 ps       -2,114 ps
final placement            7,155   +54.8 ps       0            0.086
=========================  ======  =============  ===========  ==========

The first run stopped in global placement. The macro placer had turned the
7.56 um strips and the channels into blockages, so the pipe port registers had
nowhere to go. The region script now deletes those blockages.

In the second run every failing endpoint was a bit of the 32-bit saturating drop
counter. The drop flag was registered in the edge strip with the port, about
215 ps of wire from the counter at the centre, and the adder and its saturation
took 770 ps more. Only the registers that lead to the home shard now stay in the
strip, and the drop flag is placed near the counter.

The worst paths of the final run are a pipe header output (+54.8 ps), the
shard's ``home_ans_valid`` into the interface memory enable (+105 ps) and the
paths into the shards (+161 ps). These rest on placement wire estimates and on
the placed shard's views, so they are estimates.
