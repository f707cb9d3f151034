# ------------------------------------------------------------------------------
# sora_evr.limits.toml
# Sora-EVR sign-off limits from the specification
# ------------------------------------------------------------------------------

kind = "block"
kit  = "ihp-sg13g2"

# ceiling of twice the 31,000-cell estimate
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.142

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = "ev_clk"
modes          = ["func"]
period_ns      = 7.142
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = "rx_clk"
modes          = ["func"]
period_ns      = 7.142
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.6]

# ---------------------------------------------------------------- ports

# link words, forwarded with rx_clk by the PHY
[[timing.port]]
name     = ["link_data*", "link_k*"]
modes    = ["func"]
input_ns = [0.0, 3.2]
against  = "pin"

# pulse outputs to the driver bank
[[timing.port]]
name      = "pulse_out*"
modes     = ["func"]
output_ns = [0.0, 2.9]

# register port inputs
[[timing.port]]
name     = ["reg_req", "reg_wr", "reg_addr*", "reg_wdata*"]
modes    = ["func"]
input_ns = [0.0, 9.0]

# register port outputs
[[timing.port]]
name      = ["reg_rdata*", "reg_ack", "reg_irq"]
modes     = ["func"]
output_ns = [0.0, 8.0]

# scan ports while held in functional mode
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# tester side of every port in scan shift
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]

# drivers and loads of every port
[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 10

# ---------------------------------------------------------------- goals

# sustained appends, from the workload run
[[goal]]
figure = "bench_actions_per_cycle"
min    = 2.0

# outline fixed at RTL freeze: die 3,672.00 x 941.22 um, 53% starting utilization
[[goal]]
figure = "die_area_um2"
min    = 3.450e6
max    = 3.460e6
