# ==============================================================================
# fastroute.tcl
# Global routing layers and capacity
# ==============================================================================

set_routing_layers -signal Metal2-Metal5

# A uniform 0.3 keeps the placer's routability estimate close to the router's.
# The heavier per-layer figures for detailed routing belong to the routing stage.
set_global_routing_layer_adjustment Metal2-Metal5 0.3
