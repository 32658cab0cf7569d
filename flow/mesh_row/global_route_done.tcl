# Row global route, after: the top routing layer back to M7 (see the setup
# hook), so that detailed routing, which takes its layers from the database,
# puts no signal on M8
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
