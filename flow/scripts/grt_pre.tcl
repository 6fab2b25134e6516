# Signal layers as in the floorplan; the clock tree keeps to the layers it was estimated on
# (CLOCK_ROUTING_LAYERS).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(CLOCK_ROUTING_LAYERS)
