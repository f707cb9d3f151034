# ==============================================================================
# func.sdc
# Functional mode constraints
# ==============================================================================

set crossing_bound 7.142

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name rx_clk  -period 7.142 [get_ports rx_clk]
create_clock -name ev_clk  -period 7.142 [get_ports ev_clk]
create_clock -name reg_clk -period 20.0  [get_ports reg_clk]

set_clock_uncertainty -setup 0.21 [get_clocks {rx_clk ev_clk}]
set_clock_uncertainty -setup 0.6  [get_clocks reg_clk]
set_clock_uncertainty -hold  0.05 [get_clocks {rx_clk ev_clk reg_clk}]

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

# Functional mode holds the scan muxes on the functional clocks and the flops
# on their D inputs. The implementation flow sets FLOW_SCAN_FREE to leave the
# scan enable free, so that the shift paths get hold repair as well.
set_case_analysis 0 [get_ports scan_mode]
if {![info exists ::env(FLOW_SCAN_FREE)] || !$::env(FLOW_SCAN_FREE)} {
    set_case_analysis 0 [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Link interface (rx_clk)
# ------------------------------------------------------------------------------

# The PHY forwards rx_clk with the words, so the budget counts from the pin.
set link_inputs [get_ports {link_data[*] link_k[*]}]
set_input_delay -clock rx_clk -max 3.2 $link_inputs
set_input_delay -clock rx_clk -min 0.0 $link_inputs

# ------------------------------------------------------------------------------
# Pulse outputs (ev_clk)
# ------------------------------------------------------------------------------

set ev_outside [at_mean_arrival ev_clk]
set pulse_outputs [get_ports {pulse_out[*]}]
set_output_delay {*}$ev_outside -max 2.9 $pulse_outputs
set_output_delay {*}$ev_outside -min 0.0 $pulse_outputs

# ------------------------------------------------------------------------------
# Register port (reg_clk)
# ------------------------------------------------------------------------------

set reg_outside [at_mean_arrival reg_clk]
set rx_outside  [at_mean_arrival rx_clk]
set reg_inputs  [get_ports {reg_req reg_wr reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_rdata[*] reg_ack reg_irq}]
set_input_delay  {*}$reg_outside -max 9.0 $reg_inputs
set_input_delay  {*}$reg_outside -min 0.0 $reg_inputs
set_output_delay {*}$reg_outside -max 8.0 $reg_outputs
set_output_delay {*}$reg_outside -min 0.0 $reg_outputs

# ------------------------------------------------------------------------------
# Scan ports held in functional mode
# ------------------------------------------------------------------------------

# Half the period of the clock that each chain's end registers run on. Chains
# 0 to 13 run on ev_clk, 14 on rx_clk and 15 on reg_clk.
set ev_scan_inputs  [get_ports {scan_clk scan_mode scan_en}]
set ev_scan_outputs {}
for {set chain 0} {$chain < 14} {incr chain} {
    lappend ev_scan_inputs  [get_ports "scan_in\[$chain\]"]
    lappend ev_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$ev_outside  -max 3.571 $ev_scan_inputs
set_input_delay  {*}$ev_outside  -min 0.0   $ev_scan_inputs
set_output_delay {*}$ev_outside  -max 3.571 $ev_scan_outputs
set_output_delay {*}$ev_outside  -min 0.0   $ev_scan_outputs
set_input_delay  {*}$rx_outside  -max 3.571 [get_ports {scan_in[14]}]
set_input_delay  {*}$rx_outside  -min 0.0   [get_ports {scan_in[14]}]
set_output_delay {*}$rx_outside  -max 3.571 [get_ports {scan_out[14]}]
set_output_delay {*}$rx_outside  -min 0.0   [get_ports {scan_out[14]}]
set_input_delay  {*}$reg_outside -max 10.0  [get_ports {scan_in[15]}]
set_input_delay  {*}$reg_outside -min 0.0   [get_ports {scan_in[15]}]
set_output_delay {*}$reg_outside -max 10.0  [get_ports {scan_out[15]}]
set_output_delay {*}$reg_outside -min 0.0   [get_ports {scan_out[15]}]

# With the scan controls left free in the implementation flow, scan_en would
# be timed for setup against ev_clk through its 3.6 mm enable tree. It only
# changes with the functional clocks stopped, and the shift constraints time
# it against scan_clk, so the flow keeps its hold check alone.
if {[info exists ::env(FLOW_SCAN_FREE)] && $::env(FLOW_SCAN_FREE)} {
    set_false_path -setup -from [get_ports scan_en]
}

# ------------------------------------------------------------------------------
# Asynchronous reset inputs
# ------------------------------------------------------------------------------

# Each reset is asserted at any time and released through a synchronizer in
# its own domain, so only its wire and buffer delay to those synchronizers and
# to the asynchronous clears is bounded, to one ev_clk period. The zero input
# delay only gives the timer a launch clock. The bound replaces its check.
set reset_inputs [get_ports {rx_rst_n ev_rst_n reg_rst_n}]
set_input_delay 0.0 -clock ev_clk $reset_inputs
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ------------------------------------------------------------------------------
# Crossings between rx_clk and ev_clk
# ------------------------------------------------------------------------------

# The elastic buffer passes Gray pointers through two-flop synchronizers and
# holds each word until its pointer has crossed, so the pointers and the words
# are bounded to one period instead of timed as a synchronous path.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks ev_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks ev_clk]

# The ev_clk reset view of the writer enters rx_clk through a synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ev_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks ev_clk] -to [get_clocks rx_clk]

# ------------------------------------------------------------------------------
# Crossings between reg_clk and ev_clk
# ------------------------------------------------------------------------------

# The register port crosses by a four-phase handshake. Request and done pass
# two-flop synchronizers, and the address, data and read data are held while
# they cross, so every path is bounded to one ev_clk period.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks ev_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks ev_clk]

# The done flag, the held read data and the interrupt level return into reg_clk
# through synchronizers or while held, with the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ev_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks ev_clk] -to [get_clocks reg_clk]
