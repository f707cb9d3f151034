# ------------------------------------------------------------------------------
# sora_evr.toml
# Sign-off configuration of the Sora-EVR block
# ------------------------------------------------------------------------------

include = "signoff/sora_evr.limits.toml"
design  = "design.json"

# The layout is the flow variant 'eco': the routed database after the
# repair on its own extraction (make eco), finished and streamed.
[files]
synth = "build/results/ihp-sg13g2/sora_evr/base/1_2_yosys.v"
odb   = "build/results/ihp-sg13g2/sora_evr/eco/6_final.odb"
gds   = "build/results/ihp-sg13g2/sora_evr/eco/6_final.gds"

# ---------------------------------------------------------------- goals

# Release 2.0: workload power, func mode, typical corner (release 1.2: 58.78 mW)
[[goal]]
figure = "power_mw"
max    = 42.0

# ---------------------------------------------------------------- coverage

# A register behind a register-level gate keeps the gate's enable as its own
# load condition, so that a gate held open changes nothing. Its clock then
# rises only in cycles in which that condition is true, apart from scan
# shift, which the testbench does not run, and the condition's false arm is
# never taken in simulation.

[[coverage.exclude]]
module = "evr_decoder"
text   = ["else if (seconds_load)", "else if (seconds_register_load)", "else if (data_byte_load)", "if (event_load)"]
reason = "false arm of a load condition that is also its register's clock-gate enable; the clock rises only when the condition holds, scan shift aside"

[[coverage.exclude]]
module = "evr_event_fifo"
text   = ["if (entry_load[i])", "if (head_load)"]
reason = "false arm of a load condition that is also its register's clock-gate enable; the clock rises only when the condition holds, scan shift aside"

[[coverage.exclude]]
module = "evr_insert_fifo"
text   = ["if (head_load)", "if (entry_load[i])"]
reason = "false arm of a load condition that is also its register's clock-gate enable; the clock rises only when the condition holds, scan shift aside"

[[coverage.exclude]]
module = "evr_lookup"
text   = ["if (host_load)", "if (map_word_load)", "if (map_read_load)", "if (map_out_load)", "if (event_entry_load[i])", "if (issue_load)", "if (action_word_load)", "if (word_out_load)", "if (queue_entry_load[i])", "if (push_load[k])"]
reason = "false arm of a load condition that is also its register's clock-gate enable; the clock rises only when the condition holds, scan shift aside"

[[coverage.exclude]]
module = "evr_queue_engine"
text   = ["if (window_load)", "if (pending_load)", "if (tail_load)", "if (write_load)", "if (bypass_load)", "if (insert_load)"]
reason = "false arm of a load condition that is also its register's clock-gate enable; the clock rises only when the condition holds, scan shift aside"

[[coverage.exclude]]
module = "evr_reg_port"
text   = ["else if (irq_enable_load)", "else if (tick_latch_load)", "else if (clear_load)", "if (read_data_load)"]
reason = "false arm of a load condition that is also its register's clock-gate enable; the clock rises only when the condition holds, scan shift aside"

# ---------------------------------------------------------------- macros

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are stitched into chains by location after global placement; functional mode holds scan_en low"

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic_buffer.write_gray", "u_elastic_buffer.write_pointer[3]", "u_reg_port.done", "u_reg_port.irq", "u_reg_port.request"]
reason = "Gray write pointer of the elastic buffer and its reset stage, and the register port's request, done and interrupt levels, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from   = ["rx_rst_n"]
to     = ["u_clock_reset.u_rx_reset_sync.first_stage", "u_clock_reset.u_rx_reset_sync.rst_n_out", "u_clock_reset.u_rx_reset_ev_sync.first_stage"]
reason = "link reset, asserted at any time, released through its own synchronizer and seen in ev_clk through another"

[[crossing]]
scheme = "reset"
from   = ["reg_rst_n"]
to     = ["u_clock_reset.u_reg_reset_sync.first_stage", "u_clock_reset.u_reg_reset_sync.rst_n_out", "u_clock_reset.u_reg_reset_ev_sync.first_stage"]
reason = "register port reset, asserted at any time, released through its own synchronizer and seen in ev_clk through another"

[[crossing]]
scheme = "reset"
from   = ["ev_rst_n"]
to     = ["u_clock_reset.u_ev_reset_sync.first_stage", "u_clock_reset.u_ev_reset_sync.rst_n_out", "u_clock_reset.u_ev_reset_reg_sync.first_stage", "u_clock_reset.u_ev_reset_rx_sync.first_stage"]
reason = "event reset, asserted at any time, released through its own synchronizer and seen in rx_clk and reg_clk through others"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.read_data"]
to     = ["u_reg_port.reg_rdata"]
reason = "read data is held on the ev_clk side while the done flag crosses, and reg_rdata loads only on the synchronized done"

[[crossing]]
scheme = "qualified"
from   = ["u_elastic_buffer.storage"]
to     = ["u_elastic_buffer.ev_word"]
reason = "a buffer word is read only after its Gray write pointer has crossed, and the reader stays half a buffer behind the writer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.held_addr", "u_reg_port.table_wdata", "u_reg_port.table_wr"]
reason = "address, data and direction are held while the request crosses, and the ev_clk side loads them only on the synchronized request"
