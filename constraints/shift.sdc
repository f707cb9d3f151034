# ==============================================================================
# shift.sdc
# Scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name scan_clk -period 40.0 [get_ports scan_clk]

set_clock_uncertainty -setup 0.6  [get_clocks scan_clk]
set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]

# Ideal clocks until the tree is built, then propagated arrivals.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode selects scan_clk at every clock mux, holds the regional gates
# open and the synchronized resets inactive, and shifts every chain.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Tester interface (scan_clk)
# ------------------------------------------------------------------------------

set scan_outside [at_mean_arrival scan_clk]
set tester_inputs [all_inputs -no_clocks]
set_input_delay  {*}$scan_outside -max 16.0 $tester_inputs
set_input_delay  {*}$scan_outside -min 0.0  $tester_inputs
set_output_delay {*}$scan_outside -max 16.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0  [all_outputs]
