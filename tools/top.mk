# Options of the router for the top level alone, included by flow/nrt_top/rules.mk

# Top clock tree. Without a limit the tree builder spends skew on data paths. The pipe port registers
# in the edge strips are port registers, held within 30 ps of the mean arrival, so the whole tree is.
# The slew aim keeps the typical corner's clock pins under their limit.
TOP_CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30 -max_slew 50
