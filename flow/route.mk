# ==============================================================================
# route.mk
# ORFS settings of the routing and finishing stages
# ==============================================================================

export PRE_GLOBAL_ROUTE_TCL = $(REPO_DIR)/flow/global_route_pre.tcl

# Plain fill only, because the kit's decap cells break rule M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# The stock metrics report after global route ran for over 15 minutes
# without finishing in run r04, so it is skipped. The project's own timing
# reports stand in for it.
export SKIP_REPORT_METRICS = 1

# A second design repair after the flow's timing repair at global route;
# cells added by repair and antenna repair join the supply nets
export POST_GLOBAL_ROUTE_TCL = $(REPO_DIR)/flow/global_route_post.tcl
export POST_DETAIL_ROUTE_TCL = $(REPO_DIR)/flow/supply_connect.tcl
