# routing resources
# the platform keeps 25% of every layer in reserve. With it, the middle channel overflowed
# horizontally beside the stations of the second and fourth columns, where the ingress lanes, the
# lag-power streams and the stations' hold buffers share 12 um, and the router had not cleared
# it after 17 extra rounds (run 7); the slice routed cleanly with 10%.
set_global_routing_layer_adjustment M2-M7 0.10
