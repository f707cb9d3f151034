# ==============================================================================
# pdn.tcl
# Power grid, Metal1 to TopMetal1
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

# global_connect skips dont-touch instances, so the clock cells are released
# while their supplies are joined.
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
global_connect
foreach inst $kept {
    $inst setDoNotTouch 1
}

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The block's supply pins are its TopMetal1 stripes. TopMetal2 is the chip's,
# so the grid stops below it.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

# Metal1 and Metal5 both run east to west, and pdngen drops the rails' stacked
# vias to TopMetal1 for some 9 um on either side of a Metal5 strap, which
# leaves bands of unconnected rail (PDN-0178, PDN-0179). A narrow Metal4 strap
# under each TopMetal1 stripe joins the rails to both instead.
add_pdn_stripe  -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe  -grid core -layer Metal4    -width 1.0  -spacing 3.4 -pitch 75.6  -offset 14.2
add_pdn_stripe  -grid core -layer Metal5    -width 2.0  -spacing 2.0 -pitch 100.8 -offset 10.0
add_pdn_stripe  -grid core -layer TopMetal1 -width 2.2  -spacing 2.2 -pitch 75.6  -offset 13.6

add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The SRAM supplies are upright Metal4 pins (VDD! in the periphery, VDDARRAY!
# over the array, VSS! throughout), which the core grid never reaches. Metal5
# straps across each macro join them to the TopMetal1 stripes above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x16_c2_bm_bist
                                          RM_IHPSG13_1P_256x64_c2_bm_bist
                                          RM_IHPSG13_2P_256x32_c2_bm_bist} \
    -voltage_domains CORE -halo 2.0 -grid_over_boundary

add_pdn_stripe  -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.8 -offset 4.0

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
