# ==============================================================================
# picture.tcl
# Instance boxes of a database for the layout picture
# ==============================================================================

read_db $::env(PICTURE_ODB)

set block [ord::get_db_block]
set out   [open $::env(PICTURE_BOXES) w]
set die   [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $out "[$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
