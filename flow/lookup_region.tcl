# ==============================================================================
# lookup_region.tcl
# Lookup cells between the two table SRAMs
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set halo  [expr {round(10.0 * $dbu)}]

set map_ram    [$block findInst u_lookup/u_map_ram/u_macro]
set action_ram [$block findInst u_lookup/u_action_ram/u_macro]
if {$map_ram eq "NULL" || $action_ram eq "NULL"} {
    error "lookup region: table SRAMs not found"
}
set west_x1 [[$block getCoreArea] xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_queue_ram* [$inst getName]]} {
        set west_x1 [expr {min($west_x1, [[$inst getBBox] xMin])}]
    }
}

# Between the map SRAM's pin edge and the action-list SRAM's, west of the
# queue SRAM columns, two keep-outs clear of each macro
set x0 [[$block getCoreArea] xMin]
set y0 [expr {[[$map_ram getBBox] yMax] + 2 * $halo}]
set x1 [expr {$west_x1 - 2 * $halo}]
set y1 [expr {[[$action_ram getBBox] yMin] - 2 * $halo}]

# The box is no placement region. Global placement charged every fixed cell
# of the core to such a region and diverged (GPL-0305), and legalization
# keeps every other cell out of it, the front end, clock buffers and repair
# buffers included. The lookup is therefore placed freely, and its cells on
# the far side of either table SRAM, or west of the box, are brought inside
# its nearest edge once. Cells east of the box stay where the placer put
# them: they lie along the spine between the SRAM rows, which the crossbar's
# push registers and their muxes take toward their channels, and no macro
# stands between them and the lookup. Bringing them in as well packed the box
# to 64 % and global routing did not converge (run r12). The box is kept with
# the design for the placed check.
odb::dbStringProperty_create $block lookup_box "$x0 $y0 $x1 $y1"

# Cells beyond an edge keep their order across it and are spread over a band
# inside that edge, wide enough to hold them at 30 % density, which the
# legalizer keeps inside the box.
set density 0.3
set outside {west {} north {} south {}}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match u_lookup/* [$inst getName]]} {
        continue
    }
    incr cells
    lassign [$inst getLocation] x y
    set width  [$master getWidth]
    set height [$master getHeight]
    if {$x + $width > $x1} {
        continue
    } elseif {$x < $x0} {
        dict lappend outside west [list $inst [expr {-$x}]]
    } elseif {$y + $height > $y1} {
        dict lappend outside north [list $inst $y]
    } elseif {$y < $y0} {
        dict lappend outside south [list $inst [expr {-$y}]]
    }
}

set moved 0
dict for {edge entries} $outside {
    if {[llength $entries] == 0} {
        continue
    }
    set area 0.0
    foreach entry $entries {
        set master [[lindex $entry 0] getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set span [expr {$edge eq "west" ? $y1 - $y0 : $x1 - $x0}]
    set band [expr {$area / $density / $span}]
    set entries [lsort -real -decreasing -index 1 $entries]
    set count [llength $entries]
    set rank 0
    foreach entry $entries {
        set inst   [lindex $entry 0]
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        set depth [expr {round($band * ($rank + 0.5) / $count)}]
        switch $edge {
            west  { set x [expr {$x0 + $depth}] }
            north { set y [expr {$y1 - $depth - [$master getHeight]}] }
            south { set y [expr {$y0 + $depth}] }
        }
        set x [expr {min(max($x, $x0), $x1 - [$master getWidth])}]
        set y [expr {min(max($y, $y0), $y1 - [$master getHeight])}]
        $inst setLocation $x $y
        incr rank
        incr moved
    }
}
puts [format "lookup region: %d cells, %d brought in, box %.2f %.2f %.2f %.2f um" $cells $moved \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
