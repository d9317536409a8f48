# routing resources
# the platform keeps 25% of every layer in reserve. With it, the wires from the east channel to
# the logic east of the last sram crowded the channel's mouth and crossed the sram on M2 and M4,
# where it has no tracks; with 10% the same database routed without overflow.
set_global_routing_layer_adjustment M2-M5 0.10
