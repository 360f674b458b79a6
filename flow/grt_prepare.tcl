# Global route settings behind the clock tree

# Hold repair pads only the ends that miss its margin.
source $::env(HOLD_REPAIR_TCL)

# Track use by layer
# The platform keeps a quarter of every layer's tracks back. On M2 and M3 the cells' own pins and
# wires need more than that, while M4 to M7 run mostly over open strips and channels, where
# their tracks are free but for the supply straps, which the router already takes off. At the
# top this took the overflow of the same placement from 14,700 to 3,500.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) 0.10

# Clock nets on M5 and above, where the tree was estimated, and not on the resistive lower layers
set_routing_layers -clock M5-$::env(MAX_ROUTING_LAYER)

# Hold margin of the repair on the global routes
# The routes' parasitics come within a few ps of extraction, so the repair keeps less in hand
# than behind the tree, where each ps of margin cost about 20 hold buffers a bank.
set ::env(HOLD_SLACK_MARGIN) $::env(GRT_HOLD_SLACK_MARGIN)
