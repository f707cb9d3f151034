# ==============================================================================
# global_route.tcl
# Global-route layer adjustments
# ==============================================================================

# Metal2 carries the cells' pin access and most short nets, so it keeps the
# most headroom for the detailed router. Metal3 keeps half. Metal4 and Metal5
# hold the long nets across the SRAM rows and need little reserve.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
