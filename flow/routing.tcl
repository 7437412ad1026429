# Router settings shared by placement, clock tree and global route

# Signals and clocks stay on Metal1 to Metal5; TopMetal1 carries the grid
# and TopMetal2 belongs to the chip.
set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5

# Tracks of the kit's cells leave 30% of each layer to pin access
set_global_routing_layer_adjustment Metal1-Metal5 0.3
