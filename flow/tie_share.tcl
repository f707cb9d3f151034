# ==============================================================================
# tie_share.tcl
# Tie cells shared between neighbouring loads
# ==============================================================================

# repair_tie_fanout at the floorplan gives every tied pin a cell of its own,
# mostly the RESET_B pins of flops without a reset. Once global placement has
# put each tie beside its load, the loads are grouped by location, each group
# keeps one tie at its centre, and the other ties are removed.

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# Liberty's default_max_fanout, and a group's extent
set max_loads 8
set band_um   30.24
set reach_um  40.0

foreach {tie_cell tie_port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
    set master [[ord::get_db] findMaster $tie_cell]

    # ---------------------------------------------------------------------------
    # Tied loads
    # ---------------------------------------------------------------------------

    set ties  {}
    set loads {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} {
            continue
        }
        lappend ties $inst
        set net [[$inst findITerm $tie_port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        foreach pin [$net getITerms] {
            if {[$pin getInst] eq $inst} {
                continue
            }
            set box [$pin getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            set band [expr {int($y / $band_um)}]
            set key  [expr {$band % 2 ? -$x : $x}]
            lappend loads [list $pin $x $y $band $key]
        }
    }
    set ties_before [llength $ties]

    # ---------------------------------------------------------------------------
    # Groups along a serpentine of bands
    # ---------------------------------------------------------------------------

    set groups {}
    set group  {}
    foreach load [lsort -integer -index 3 [lsort -real -index 4 $loads]] {
        lassign $load pin x y band
        if {[llength $group]} {
            lassign [lindex $group 0] first_pin first_x first_y first_band
            if {[llength $group] == $max_loads || $band != $first_band
                || abs($x - $first_x) > $reach_um} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $load
    }
    if {[llength $group]} {
        lappend groups $group
    }

    # ---------------------------------------------------------------------------
    # Reconnection
    # ---------------------------------------------------------------------------

    # The first load's tie serves the group and moves to its centre. A tie
    # that already serves another group is not shared twice, and a new one is
    # made instead.
    set claimed [dict create]
    set added 0
    foreach group $groups {
        set net [[lindex $group 0 0] getNet]
        if {[dict exists $claimed [$net getName]]} {
            set net [odb::dbNet_create $block "tie_share_net_$added"]
            set driver [odb::dbInst_create $block $master "tie_share_$added"]
            [$driver findITerm $tie_port] connect $net
            incr added
        } else {
            foreach pin [$net getITerms] {
                if {[[$pin getInst] getMaster] eq $master} {
                    set driver [$pin getInst]
                }
            }
        }
        dict set claimed [$net getName] 1
        set sum_x 0.0
        set sum_y 0.0
        foreach load $group {
            lassign $load pin x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            if {[$pin getNet] ne $net} {
                $pin disconnect
                $pin connect $net
            }
        }
        set count [llength $group]
        $driver setLocation [expr {round($sum_x / $count * $dbu)}] [expr {round($sum_y / $count * $dbu)}]
        $driver setPlacementStatus PLACED
    }

    set removed 0
    foreach inst $ties {
        set net [[$inst findITerm $tie_port] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            continue
        }
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
    puts [format "%s: %d loads, %d cells before, %d after" \
        $tie_cell [llength $loads] $ties_before [expr {$ties_before + $added - $removed}]]
}
