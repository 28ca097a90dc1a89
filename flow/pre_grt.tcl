# The score memory blocks M1 to M4 over 42 of the core's 55 um, so the
# strip's east-west traffic past the middle runs in the band above it. The
# horizontal layers keep a smaller reserve, which that band needs (run 05).
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M6 0.15

# clock nets on M4 to M7
# The tree is estimated with M5's resistance, but run 13 routed the gates'
# leaf nets on M1 to M3 at twice that, and its gated registers came out
# 23 ps later than estimated while the ungated ones came out 6 ps later
# (routed spread 64.0 ps against 43.3 ps). Clock nets now route on M4 to M7,
# and only their pin vias go lower.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
