# ==============================================================================
# global_route.tcl
# Global-route layer adjustments
# ==============================================================================

# Metal2 carries the cells' pin access and most short nets, so it keeps the
# most headroom for the detailed router. Metal4 and Metal5 hold the long nets
# across the SRAM rows and need little reserve. With the lookup between the
# table SRAMs' pin edges, 0.65 on Metal2 and 0.5 on Metal3 left 10 to 20 %
# overflow in its gcells that thirty extra iterations did not remove (run
# r12), so Metal2 keeps 0.55 and Metal3 0.4.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
