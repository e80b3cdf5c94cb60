# ============================================================================
# global_route_pre.tcl  Layer adjustments of the global router
# ============================================================================

# The platform reserves a quarter of every layer from M2 to M7 for the
# detailed router. In run P9 the global route ended at 42% of M2's derated
# capacity and under 26% of M5, M6 and M7, and the detailed router's first
# pass left 52,809 violations, 35,230 of them on M2, where every cell pin is
# reached. M2 and M3 therefore keep more room for pin access and local
# wiring, and the global wiring moves up to the emptier layers. The setting
# is made here, not in the platform's script, so that the placer's
# routability model is unchanged.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
