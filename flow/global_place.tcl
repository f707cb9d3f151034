# ==============================================================================
# global_place.tcl
# Lookup region, scan chains and tie cells after global placement
# ==============================================================================

# The lookup moves into its region before the chains are stitched by
# location, and stitching comes before tie sharing, because it removes the
# ties of the scan outputs.
set flow_dir [file dirname [info script]]
source [file join $flow_dir lookup_region.tcl]
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir tie_share.tcl]
