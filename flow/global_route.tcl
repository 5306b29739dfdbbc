# Metal2 carries most of the pin access, so it is derated most. Over the
# macros only Metal5 and TopMetal1 are free, and stronger derating there left
# three times the overflow at the first global route.
set_global_routing_layer_adjustment Metal2 0.45
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4-TopMetal1 0.10

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
