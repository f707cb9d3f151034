# ==============================================================================
# views_block.sdc
# Constraints of the small block, as write_sdc gives them
# ==============================================================================

current_design views_block
create_clock -name clk -period 10.0000 [get_ports {clk}]
set_clock_uncertainty -setup 0.2000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {data_reg/CLK}] [get_ports {data_in[0]}]
set_input_delay 2.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data_in[1]}]
set_output_delay 3.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {data_out}]
set_false_path -hold -from [get_ports {rst_n}]
set_load -pin_load 0.0100 [get_ports {data_out}]
