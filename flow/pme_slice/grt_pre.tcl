# routing resources
# the platform keeps 25% of every layer in reserve. With it, the wires from the east channel to
# the logic east of the last sram crowded the channel's mouth and crossed the sram on M2 and M4,
# where it has no tracks; with 10% the same database routed without overflow. With the channel's
# registers on a subtree of their own and 994 hold buffers after the tree, three vertical
# overflows on M5 remained at the channel's mouth, so the vertical layers keep 7%.
set_global_routing_layer_adjustment M2 0.10
set_global_routing_layer_adjustment M3 0.07
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.07

# slew headroom
# the routed wires round the sram row came out slower than their global routes, and in run 10
# 176 pins at SS ended above the 320 ps slew limit, so the repair at global route keeps 20% in hand
set ::env(SLEW_MARGIN) 20
