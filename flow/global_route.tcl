# ROUTING RESOURCES
# The placer's congestion estimate keeps the floorplan's reserves. With those
# the global router overflowed by about 13,000 over the bank block, where the
# SRAMs leave only the spine, the core's sides and part of Metal4 for vertical
# wires, so the router gets smaller reserves.
set_global_routing_layer_adjustment Metal2 0.30
set_global_routing_layer_adjustment Metal3 0.30
set_global_routing_layer_adjustment Metal4 0.10
set_global_routing_layer_adjustment Metal5 0.10
