# Global routing settings
#
# With the platform's reserve of 25% on every layer, global routing left 5 to
# 128 gcell edges over capacity, each with free tracks, in the logic below the
# middle memory pair, where the memory buses meet the logic. A reserve of 10%
# on every layer, with the placement density at 0.50, routes without overflow,
# and the detailed router still closes without violations.
set_global_routing_layer_adjustment M2-M6 0.10
set_routing_layers -signal M2-M6 -clock M4-M6
