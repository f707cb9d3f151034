# ==============================================================================
# global_route_pre.tcl
# Layer adjustments and repair margins of the global-route stage
# ==============================================================================

source [file join [file dirname [info script]] global_route.tcl]

# The flow's timing repair at global route keeps 0.2 ns of setup, not the
# 0.05 ns of the earlier stages, since the routed layout reads the long nets
# heavier than global route: in r15 the worst slack at global route was
# +0.116 ns and the sequencer-time paths into channel 5 read +0.062 ns
# extracted, while the register port's read path into the read data,
# driven through drive-1 and drive-2 buffers over 0.14 to 0.23 pF, read
# -0.202 ns. The hold margin stays that of the tree stage.
set ::env(SETUP_SLACK_MARGIN) 0.2
