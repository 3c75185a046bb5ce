Trial synthesis and the table size
==================================

Both levels were synthesized at full size at the slow corner (SS, LVT with SLVT
allowed, registers kept by name, scan flops swapped in after the floorplan) with
2,048 entries per shard, the largest size the requirements allow.

=========  =====================  ==========  =================  ============================
Level      Run                    Cells       Registers          Estimate in the requirements
=========  =====================  ==========  =================  ============================
shard      ``make synth-shard``   2,923       604                18,000
top        ``make synth-top``     5,210       1,645              10,000
=========  =====================  ==========  =================  ============================

The shard's function is small: two 128-bit 8:1 read multiplexers (about 1,080
AOI22), the ring lanes and the command engine. Most of the 18,000 of the estimate
was expected from hold buffers into the memories and repeaters, which come with
the clock tree and routing.

Entries per shard set the number of memories and barely change the logic. At
1,024 entries the shard would lose four memories and half of each read
multiplexer, so it would come further from the estimate. We keep 2,048 entries
(8,192 neighbors in all), which comes nearest the estimates. Nothing is added to
reach them.

The synthesis estimate met 943 ps at both levels (shard +3 ps, top +1 ps on the
tool's own wire estimate), with the shard's worst path from a memory output
through the vote and copy select into the answer register.
