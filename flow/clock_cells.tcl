# ==============================================================================
# clock_cells.tcl
# Scan clock delay line kept through buffer removal
# ==============================================================================

# The scan_clk delay line is a chain of kit delay cells that the floorplan's
# buffer removal would take out, so its cells are dont-touch. The regional
# gates and the clock muxes stay free of the flag: the resizer cannot buffer a
# net that reaches a dont-touch pin, and scan_en crosses the whole block to
# the gates. sg13g2_slgcp_1 stays on the dont-use list, so no other cell
# becomes a gate and no gate changes size.
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "u_clock_reset/u_scan_clk_delay/*u_cell" [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
if {$kept != 8} {
    error "found $kept delay cells in u_clock_reset/u_scan_clk_delay, 8 expected"
}
puts "delay cells kept: $kept"
