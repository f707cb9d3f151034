# ==============================================================================
# global_place.tcl
# Scan chains and tie cells after global placement
# ==============================================================================

# Stitching comes first, because it removes the ties of the scan outputs.
set flow_dir [file dirname [info script]]
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir tie_share.tcl]
