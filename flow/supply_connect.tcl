# ==============================================================================
# supply_connect.tcl
# Supply pins of cells added by repair
# ==============================================================================

# Buffers from timing-driven placement and repair come without supply
# connections. The grid's connection rules are stored with the design.
global_connect
