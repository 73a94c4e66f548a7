# The placer keeps the floorplan's layer adjustments. Global route gets more of
# Metal2 and Metal3, since every vertical wire between a channel and the middle
# band must pass the spine, where Metal2 and Metal4 are the only vertical layers.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-Metal5 0.10
