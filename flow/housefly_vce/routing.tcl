# Routing layers of housefly_vce

# Signals may use every layer up to TopMetal2. A third of Metal2 to Metal5 is
# kept back for the detailed router, which on this kit's tracks needs the room
# to reach pins.
set_routing_layers -signal Metal2-TopMetal2
set_global_routing_layer_adjustment Metal2-Metal5 0.3
