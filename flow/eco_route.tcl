# ==============================================================================
# eco_route.tcl
# Routing again after the repair on the routed database
# ==============================================================================
#
# The detailed router did not route only the changed nets of a routed
# database: in r08's first attempt it assigned tracks to every net again on
# top of the old wires and stood at 443,851 violations after two passes.
# This session therefore takes every signal wire off, routes globally with
# the flow's layer settings, and routes in detail from scratch, with the
# antenna repair of the flow. Fill cells go back in at the end.
#
#   ECO_IN   repaired database, ECO_OUT routed database written

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)
set stem [file rootname $::env(ECO_OUT)]

set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco route: wires of $cleared nets taken off"

# Global route as the flow's stage runs it
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] global_route.tcl]
pin_access
global_route -congestion_report_file $stem.congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
if {[env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_GRT]} {
  repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
  check_placement -verbose
}
source [file join [file dirname [info script]] supply_connect.tcl]

set route_args [list -output_drc $stem.drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
set round 1
while {[check_antennas] && $round <= 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $stem.antennas.log
if {![design_is_routed]} {
  error "eco route: the design has unrouted nets"
}
source [file join [file dirname [info script]] supply_connect.tcl]

filler_placement $::env(FILL_CELLS)
check_placement
source [file join [file dirname [info script]] supply_connect.tcl]
write_db $::env(ECO_OUT)
