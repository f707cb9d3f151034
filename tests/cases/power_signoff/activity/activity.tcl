set "::so::activity(ev_clk)" {2.80016e+08 0.5}
set "::so::activity(u_clock_reset.gen_channel_gate\[0\].u_gate.u_cell.GCLK)" {1.4e+08 0.25}
set "::so::activity(gen_channel\[0\].u_channel.busy\$_DFF_PN0_.CLK)" {1.4e+08 0.25}
set "::so::activity(gen_channel\[0\].u_channel.late\$_DFF_PN0_.CLK)" {1.4e+08 0.25}
set "::so::activity(u_decoder.tick\[0\]\$_DFF_PN0_.CLK)" {2.80016e+08 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
}
