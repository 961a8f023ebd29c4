# Partition global routing layers

# Derate Metal2 and Metal3 more than the upper layers
# Crowded Metal2 slows detailed routing most, and Metal3 carries the pin
# escapes beside it. With 0.65, 0.5 and 0.15 the partition kept 472
# overflow after 30 iterations at the channel mouths; with 0.5, 0.3 and 0.1
# only the gcell row under one bank's pin edge overflowed (run sector-c1,
# channels emptied). Under the wide Metal4 band along the north edge every
# north-south wire runs on Metal2, which then overflowed by 166 at 0.5, so
# Metal2 is derated by 0.4 (run sector-g5). The placer kept the flat 0.3 of
# the floorplan, so these values reach global routing only.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "sector_route_layers: Metal2 0.4, Metal3 0.3, Metal4 and Metal5 0.1"

# Leave Metal5, and Metal4 nearer the edge, to the top along the north and
# south edges
# The top's strips have too few tracks for their east-west wires (its global
# route overflowed around the centre), and the partition used 16% of its
# Metal5. Without Metal5 in the bands the partition's Metal3 took the load,
# and one cell at the bank column's corner overflowed by one at a
# derate of 0.3, so Metal3 is derated by 0.25.
source [file join [file dirname [info script]] .. spf_sector bands.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set height [expr {[[$block getDieArea] yMax] / double($dbu)}]
foreach {layer south north} $sector_bands {
  set_global_routing_region_adjustment [list 0 0 $width $south] -layer $layer -adjustment 1.0
  set_global_routing_region_adjustment [list 0 [expr {$height - $north}] $width $height] \
    -layer $layer -adjustment 1.0
  puts "sector_route_layers: no signal on $layer within $south um of the south edge and $north um of the north edge"
}
set_global_routing_layer_adjustment Metal3 0.25
puts "sector_route_layers: Metal3 0.25"


# Take the non-default rules off the clock nets
# With Metal4 left to the top along the north edge, the router dropped the
# tree's double-spacing rules one net at a time near the register block, each
# after another full set of rounds. The clock nets route at normal spacing.
set rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
puts "sector_route_layers: non-default rules taken off $rules clock nets"
