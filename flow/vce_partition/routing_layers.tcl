# Routing layers and global-route capacity of vce_partition

# Signals and clocks route on Metal2 to Metal5. TopMetal1 holds the supply
# straps, which are the partition's pins.
set_routing_layers -signal Metal2-Metal5

# The global route keeps back part of each layer for the detailed router:
# most on Metal2, where the cells' pins and the rails' vias crowd the tracks,
# less on Metal3 and little above.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
