# ==============================================================================
# path_budgets.tcl
# Slack of the budgeted paths on the routed block
# ==============================================================================

foreach library $::env(BUDGET_LIBS) {
  read_liberty $library
}
read_db $::env(BUDGET_ODB)
read_spef $::env(BUDGET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]

proc worst {label kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "path_budgets: no path for $label"
  }
  puts [format "BUDGET %-40s %s %8.3f" $label $kind [expr {[[lindex $paths 0] slack] * 1e9}]]
}

# Search step: the read register to the next SRAM address
set read_registers [get_pins -hierarchical */u_queue_engine/ram_word*/CLK]
set queue_inputs   [get_pins -of_objects [get_cells -hierarchical */u_queue_ram/u_macro] -filter "direction == input"]
worst "search step, read register to SRAM"      max -from $read_registers -to $queue_inputs

# Register port
worst "register port inputs"                    max -from [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
worst "register port outputs"                   max -to   [get_ports {reg_rdata[*] reg_ack reg_irq}]

# Link inputs against the rx_clk pin
worst "link inputs, setup"                      max -from [get_ports {link_data[*] link_k[*]}]
worst "link inputs, hold"                       min -from [get_ports {link_data[*] link_k[*]}]
