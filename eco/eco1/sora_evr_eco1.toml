# ------------------------------------------------------------------------------
# sora_evr_eco1.toml
# Sign-off configuration of the first ECO
# ------------------------------------------------------------------------------

# The ECO's targets, beside the locked limits: SIGNOFF PASS with every check
# of sora_evr; the frozen items below unchanged; no clock net routed again;
# the trunk report's figures equal to release 1.1's within 2 ps at every
# corner and mode (make eco1-trunk); setup and hold met in both modes at
# every corner.

include = "signoff/sora_evr.limits.toml"
name    = "sora_evr-eco1"
design  = "eco/eco1/design.json"

# The patched sources are a copy under build/eco1/src, and the netlist is
# their synthesis; the layout is the released one with the patch's cones.
[files]
synth = "build/results/ihp-sg13g2/sora_evr/eco1/1_2_yosys.v"
odb   = "build/results/ihp-sg13g2/sora_evr/eco1/6_final.odb"
gds   = "build/results/ihp-sg13g2/sora_evr/eco1/6_final.gds"

# ---------------------------------------------------------------- frozen

# Compared with the released database. The ECO adds the patch's gates and
# takes out the gates that no longer drive anything and the fill where the
# new gates stand. Its nets are routed on Metal2 to Metal4 alone. A released
# net whose pins changed keeps its released wire, trimmed back from removed
# pins but never from Via4 up, so its Via4 and Metal5 shapes stay (run r24).
[frozen]
start  = "build/results/ihp-sg13g2/sora_evr/eco/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the released cone of reg_rdata (31 mux2, an a21oi, a nor2 and three buffers) drives nothing once the patched cone drives the flops, and is removed"
except = [
    "u_reg_port._1191_", "u_reg_port._1193_", "u_reg_port._1194_", "u_reg_port._1195_",
    "u_reg_port._1196_", "u_reg_port._1197_", "u_reg_port._1198_", "u_reg_port._1199_",
    "u_reg_port._1201_", "u_reg_port._1202_", "u_reg_port._1203_", "u_reg_port._1204_",
    "u_reg_port._1205_", "u_reg_port._1206_", "u_reg_port._1207_", "u_reg_port._1208_",
    "u_reg_port._1209_", "u_reg_port._1210_", "u_reg_port._1212_", "u_reg_port._1213_",
    "u_reg_port._1214_", "u_reg_port._1215_", "u_reg_port._1216_", "u_reg_port._1217_",
    "u_reg_port._1218_", "u_reg_port._1219_", "u_reg_port._1220_", "u_reg_port._1221_",
    "u_reg_port._1222_", "u_reg_port._1223_", "u_reg_port._1224_", "u_reg_port._1225_",
    "u_reg_port._2069_", "u_reg_port.place21797", "u_reg_port.place21798", "u_reg_port.place21799",
]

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
