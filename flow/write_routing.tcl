# ==============================================================================
# write_routing.tcl
# Routed database written as DEF
# ==============================================================================

read_db $::env(ROUTING_ODB)
write_def $::env(ROUTING_DEF)
