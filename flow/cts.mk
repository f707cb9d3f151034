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

# A leaf buffer stage takes 0.15 to 0.2 ns at the slow corner, and 500 um
# of upper-metal wire adds about 0.01 ns, so the leaf trees place buffers
# sparsely. At 100 the channel trees were two levels deeper.
export CTS_BUF_DISTANCE       = 300

# Leaf trees of sg13g2_buf_8. A leaf net of eight sinks and its wire loads a
# buffer with 40 to 100 fF, where sg13g2_buf_16 is no faster and takes twice
# the internal power and input capacitance. The tree builder chose it
# throughout when left to itself, and its 1,501 buffers took 26.5 mW of
# the 58.78 mW of release 1.2 on the workload (run r24).
export CTS_BUF_LIST           = sg13g2_buf_8
