# ==============================================================================
# global_route_post.tcl
# Design repair after the flow's timing repair at global route
# ==============================================================================
#
# The flow repairs slew, capacitance and fanout ahead of its timing repair at
# global route, and the timing repair can then take buffers off long nets. In
# r05 one buffer was left driving 0.58 pF across the die on the reset. Design
# repair runs again here, on the global routes, with the flow's margins,
# after each bare input port has got its buffer (port_buffers.tcl), so that
# the repair on the routed layout need not add any.

estimate_parasitics -global_routing
global_route -start_incremental
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_bare_ports grt_port
repair_design_helper
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design_2.rpt

# Antenna diodes at the SRAMs
source [file join [file dirname [info script]] macro_diodes.tcl]
global_route -start_incremental
add_macro_diodes macro_diode 1
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_macro_diodes.rpt
global_route -start_incremental
size_diode_drivers $::env(REPORTS_DIR)/macro_diodes_drivers.rpt
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_diode_drivers.rpt

source [file join [file dirname [info script]] supply_connect.tcl]

estimate_parasitics -global_routing
puts "global route after the second design repair:"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
