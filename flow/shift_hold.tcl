# ==============================================================================
# shift_hold.tcl
# Hold repair in shift mode, after the clock tree
# ==============================================================================
#
# In shift mode every register runs on scan_clk, through the rx_clk, reg_clk
# and ev_clk trees. The data pins of registers that take data from another
# clock domain in func mode (the register port's table data into the lookup,
# for one) then hold against a capture clock of another tree, which in r05
# missed hold by up to 0.263 ns at the fast corner. The flow's own repair sees
# the func constraints only, so this step reads the shift constraints in a
# session of its own, repairs hold at the flow's corners, and writes the tree
# stage's database again.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

estimate_parasitics -placement
puts "shift mode before repair:"
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Shift-mode hold keeps 0.05 ns, not the 0.15 ns of the func repairs: in
# r13, repaired to 0.05 ns here, the routed layout read +0.024 ns at worst in
# shift mode, whereas in r15 the larger margin put a 1 ns delay cell on a
# register-port address bit (u_reg_port/held_addr[1]) that also starts the
# func crossing paths into the read data, which then missed their
# max-delay bound by 0.202 ns on the routed layout.
set shift_hold_margin 0.05
repair_timing -hold -hold_margin $shift_hold_margin -verbose
detailed_placement
check_placement -verbose
source [file join [file dirname [info script]] supply_connect.tcl]

estimate_parasitics -placement
puts "shift mode after repair:"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3

write_db $::env(RESULTS_DIR)/4_cts.odb
