# Routing layer adjustments
# The platform's 0.25 on every layer left a track over at the mouth of the
# request channel, and 0.20 one on M7 over the resolver channel. At 0.15 the
# global route ends with none, and detailed routing stays clean.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15
