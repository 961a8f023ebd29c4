# spf_top global-routing layers

# Derate the signal layers lightly
# The partitions block Metal1 to Metal5, so every east-west wire runs in a
# strip. Near the block's centre about 670 nets cross a north-south cut of
# the 122 um north strip and about 960 one of the south strip, against
# about 460 and 720 tracks on Metal3 and Metal5 at derates of 0.3 and 0.1
# (run with the partition's placed views). The lower derates give the
# strips their whole track supply, and Metal2 keeps some margin for pin
# access. The placer kept the flat 0.3 of the floorplan, so these values
# reach global routing only.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Leave TopMetal1 to the grid
# The router counts the top layer of its list as blocked over any macro
# whose obstruction covers the layer below, so with Metal5 on top it saw no
# Metal5 over the readout macros or the partitions' bands. TopMetal1 is in
# the list and gets no capacity of its own.
set_global_routing_layer_adjustment TopMetal1 1.0
puts "top_global_route: Metal2 0.3, Metal3 0.1, Metal4 and Metal5 0.05"
