# Metal2 carries most of the pin access, so it is derated most. Over the
# macros only Metal5 and TopMetal1 are free, and every track there is needed:
# with 0.45, 0.35 and 0.10 the first global route left 14,437 overflow, and
# with 0.20, 0.15 and 0.05 it left 393 on the same placement.
set_global_routing_layer_adjustment Metal2 0.20
set_global_routing_layer_adjustment Metal3 0.15
set_global_routing_layer_adjustment Metal4-TopMetal1 0.0

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
