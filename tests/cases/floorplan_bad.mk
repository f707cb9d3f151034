# ==============================================================================
# floorplan_bad.mk
# Flow settings with signal routing above Metal5
# ==============================================================================

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
