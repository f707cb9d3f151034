# ==============================================================================
# report_placed.tcl
# Slack per path group of a placed database
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULT_ODB)
# Layer values by corner (slow capacitance x 1.12, fast x 0.88), as the
# flow's own repairs use them
source $::env(LAYER_PARASITICS_FILE)
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Setup at the slow corner, hold at the fast one
foreach group {ev_clk rx_clk reg_clk asynchronous} {
    report_checks -path_delay max -corner slow -path_group $group -format end -group_path_count 1
}
report_tns -digits 3
report_wns -digits 3
report_checks -path_delay max -corner slow -path_group ev_clk -digits 3 -fields {fanout cap slew}
report_checks -path_delay min -corner fast -format end -group_path_count 1
report_checks -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max 0 -format end > $::env(REPORT_FILE)
