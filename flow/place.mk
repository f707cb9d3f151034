# ==============================================================================
# place.mk
# ORFS settings of the placement stage
# ==============================================================================

export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(REPO_DIR)/flow/global_place.tcl
export POST_RESIZE_TCL       = $(REPO_DIR)/flow/place_repair.tcl
export PRE_DETAIL_PLACE_TCL  = $(REPO_DIR)/flow/supply_connect.tcl

export PLACE_SETUP_MARGIN       = 0.1
export PLACE_REPAIR_TNS_PERCENT = 20
export PLACE_REPAIR_MAX_PASSES  = 10

export SCAN_CHAINS    = 16
export SCAN_MAX_FLOPS = 600
