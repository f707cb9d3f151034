# ------------------------------------------------------------------------------
# sora_evr.toml
# Sign-off configuration of the Sora-EVR block
# ------------------------------------------------------------------------------

include = "signoff/sora_evr.limits.toml"
design  = "design.json"

[files]
synth = "build/results/ihp-sg13g2/sora_evr/base/1_2_yosys.v"
odb   = "build/results/ihp-sg13g2/sora_evr/base/6_final.odb"
gds   = "build/results/ihp-sg13g2/sora_evr/base/6_final.gds"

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
