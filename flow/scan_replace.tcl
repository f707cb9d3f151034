# ==============================================================================
# scan_replace.tcl
# Scan flop replacement ahead of the floorplan
# ==============================================================================

# Placement and its timing must see the scan flops. scan_replace runs before
# the power grid because it crashes on IHP once the grid exists.
set_dft_config -max_length $::env(SCAN_MAX_FLOPS) -clock_mixing no_mix
scan_replace

set block [ord::get_db_block]
set replaced 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr replaced
    }
}
if {$replaced == 0} {
    error "scan_replace left no scan flops"
}
puts "scan flops: $replaced"
