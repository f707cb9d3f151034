# ==============================================================================
# place_repair.tcl
# Setup repair after global placement
# ==============================================================================

# The stock place stage only repairs slew, capacitance and fanout, so setup is
# repaired here too, ahead of detailed placement. Both corners are loaded, and
# the pass count and the share of endpoints are capped to bound the run time.
estimate_parasitics -placement

repair_timing -setup \
    -setup_margin       $::env(PLACE_SETUP_MARGIN) \
    -repair_tns         $::env(PLACE_REPAIR_TNS_PERCENT) \
    -max_passes         $::env(PLACE_REPAIR_MAX_PASSES) \
    -max_buffer_percent 10 \
    -max_utilization    70

estimate_parasitics -placement
report_wns -digits 3
report_tns -digits 3
