# ==============================================================================
# supply_connect.tcl
# Supply pins of cells added by repair
# ==============================================================================

# Buffers from timing-driven placement and repair come without supply
# connections. The grid's connection rules are stored with the design.
global_connect

# global_connect skips dont_touch cells (ODB-0383), which the clock trunk and
# its branches are, so their open supply pins are joined here by pin type.
set block  [ord::get_db_block]
set supply [dict create]
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND} && ![dict exists $supply $type]} {
        dict set supply $type $net
    }
}
set joined 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND} || [$iterm getNet] ne "NULL"} {
            continue
        }
        if {![dict exists $supply $type]} {
            error "no $type net for [$inst getName]"
        }
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm connect [dict get $supply $type]
        $inst setDoNotTouch $held
        incr joined
    }
}
puts "supply_connect: $joined supply pins of dont_touch cells joined"
