# ==============================================================================
# cts.mk
# ORFS settings of the clock-tree stage
# ==============================================================================

# The trunk hook places the ev_clk trunk and the regional gates, then hands
# the leaf nets to the tree builder. Timing repair runs after the SDC is read
# again with the tree built.
export PRE_CTS_TCL            = $(REPO_DIR)/flow/cts_trunk.tcl
export POST_CTS_TCL           = $(REPO_DIR)/flow/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_CLUSTER_SIZE       = 8
# Hold repair after the tree and at global route keeps 0.15 ns, since the
# routed layout reads hold up to about 0.13 ns worse than global route: in
# r13, repaired to 0.05 ns there, 42 endpoints lay under 0.05 ns as
# extracted and the worst at -0.083 ns. The repair on the routed layout
# then has little or nothing to mend.
export HOLD_SLACK_MARGIN      = 0.15

# An sg13g2_buf_16 stage takes about 0.11 ns at the slow corner, and 500 um
# of upper-metal wire adds about 0.01 ns, so the leaf trees place buffers
# sparsely. At 100 the channel trees were two levels deeper.
export CTS_BUF_DISTANCE       = 300
