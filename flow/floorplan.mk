# ==============================================================================
# floorplan.mk
# ORFS settings of the floorplan stage
# ==============================================================================

# The stock step needs an outline to start from. floorplan.tcl replaces it with
# the outline fixed at RTL freeze.
export CORE_UTILIZATION   = 53
export CORE_ASPECT_RATIO  = 0.25
export CORE_MARGIN        = 12

export REMOVE_ABC_BUFFERS = 1
export PRE_FLOORPLAN_TCL  = $(REPO_DIR)/flow/scan_replace.tcl
export POST_FLOORPLAN_TCL = $(REPO_DIR)/flow/floorplan.tcl
export MAKE_TRACKS        = $(REPO_DIR)/flow/tracks.tcl
export FASTROUTE_TCL      = $(REPO_DIR)/flow/fastroute.tcl
export TAPCELL_TCL        = $(REPO_DIR)/flow/tapcell.tcl
export PDN_TCL            = $(REPO_DIR)/flow/pdn.tcl
export PIN_ORDER_FILE     = $(REPO_DIR)/constraints/pin_order.txt

export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5
