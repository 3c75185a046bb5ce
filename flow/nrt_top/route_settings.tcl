# Global routing settings
#
# With the platform's reserve of 25% on every layer, global routing ended with 2,266 tracks of
# overflow (M6 754, M3 464, M7 389, M5 338, M2 164, M4 157), all in gcells that still had free
# tracks: the spine beside the shards' inner corners, where the ring and home pins meet, the middle
# of the spine over the interface memories and the header logic, and the edge strips where the pipe
# buses turn into the spine. The detailed router closed every such run without a violation. A
# reserve of 10% on the layers that reach cell pins, as in the shard, left 3 tracks on M3 and M5
# where the east strip meets the spine, and those gcells had free tracks.
set_global_routing_layer_adjustment M2-M6 0.10

# M7 reaches no cell pin, so pin access needs no reserve there. Over the shards it is the top's only
# signal layer, and it runs at 3% of its tracks.
set_global_routing_layer_adjustment M7 0.0
