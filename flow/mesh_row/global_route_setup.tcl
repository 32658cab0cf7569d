# Row global route: M7 open over the stops
#
# The global router blocks the layer just above a block's top obstruction
# whenever that layer is the highest routing layer. With M7 as the top layer
# it therefore counted no M7 over the stops, whose abstract obstructs M1 to M6,
# and the nets that cross the stops from one channel to the other (the south
# stages' clock taps, resets, scan enables, chain links) went onto M3 and M5
# over them: in run row-4, 1,917 of 3,100 overflows, and shorts and spacing
# markers on the stops' M6 and at the M7 straps after detailed routing. Global
# routing here runs up to the layer above, M8, with all of M8's capacity taken
# away, which leaves M7 open over the stops. The hook after the stage sets the
# top layer back, so detailed routing stays on M2 to M7.
set tech [ord::get_db_tech]
set top [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set above [[$tech findRoutingLayer [expr { [$top getRoutingLevel] + 1 }]] getName]
# The layers first: an adjustment on a layer above the top one is dropped
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$above \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment $above 1.0
