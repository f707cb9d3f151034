# ==============================================================================
# floorplan.tcl
# Outline, SRAM rows, keep-outs and pins
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set site_width 0.48

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline was derived at RTL freeze from the synthesized area (cells and
# macros over 53% of a 4:1 core) and is fixed from then on. The cell area is
# still summed, since the placed check holds the starting utilization to its
# band.
set die_width   3672.00
set die_height  941.22
set core_x      12.00
set core_y      15.12
set core_width  3648.00
set core_height 910.98

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
    -site      $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

set core   [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

set halo     10.0
set gap      30.0
set pin_gap  40.0

set queue_rams {}
set map_ram    NULL
set action_ram NULL
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^gen_channel\\?\[(\d+)\\?\]\.u_channel/u_queue_ram/u_macro$} $name -> channel]} {
        dict set queue_rams $channel $inst
    } elseif {$name eq "u_lookup/u_map_ram/u_macro"} {
        set map_ram $inst
    } elseif {$name eq "u_lookup/u_action_ram/u_macro"} {
        set action_ram $inst
    } else {
        error "macro $name has no place in the floorplan"
    }
}
if {[dict size $queue_rams] != 8 || $map_ram eq "NULL" || $action_ram eq "NULL"} {
    error "expected eight queue SRAMs, the map SRAM and the action-list SRAM"
}

set queue_master [[dict get $queue_rams 0] getMaster]
set queue_width  [expr {double([$queue_master getWidth]) / $dbu}]
set queue_height [expr {double([$queue_master getHeight]) / $dbu}]

proc place_macro {inst x y orient} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * 200) * $dbu / 200}] [expr {round($y * 200) * $dbu / 200}]
    $inst setPlacementStatus FIRM
}

# Two rows flush north and south and flush east. Column c holds channel 2c in
# the north row, pins facing south, and channel 2c+1 in the south row, mirrored
# so that its pins face north.
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    set x [expr {$core_x1 - (4 - $column) * $queue_width - (3 - $column) * $gap}]
    lappend column_x $x
    place_macro [dict get $queue_rams [expr {2 * $column}]]     $x [expr {$core_y1 - $queue_height}] R0
    place_macro [dict get $queue_rams [expr {2 * $column + 1}]] $x $core_y0 MX
}
set west_region_x1 [lindex $column_x 0]

# The two table SRAMs face each other across the lookup, so that its reads,
# its host writes and the register port reach both pin edges without going
# round a macro. The action-list SRAM is wider than the west region, so it
# lies at the north of the region and reaches into column 0, far enough below
# the channel 0 SRAM to leave that SRAM's pins a channel.
set action_master [$action_ram getMaster]
set action_width  [expr {double([$action_master getWidth]) / $dbu}]
set action_height [expr {double([$action_master getHeight]) / $dbu}]
set action_x $core_x0
set action_y [expr {$core_y1 - $queue_height - $pin_gap - $action_height}]
place_macro $action_ram $action_x $action_y R0

# The map SRAM stands on the south edge east of the register port's pins,
# one row gap west of the channel 1 SRAM, pins facing north.
set map_master [$map_ram getMaster]
set map_width  [expr {double([$map_master getWidth]) / $dbu}]
set map_height [expr {double([$map_master getHeight]) / $dbu}]
set map_x [expr {floor(($west_region_x1 - $gap - $map_width) / $site_width) * $site_width}]
place_macro $map_ram $map_x $core_y0 MX


# ------------------------------------------------------------------------------
# Keep-outs and routing channels
# ------------------------------------------------------------------------------

set die [$block getDieArea]
foreach inst [concat [dict values $queue_rams] $map_ram $action_ram] {
    set box [$inst getBBox]
    set blockage [odb::dbBlockage_create $block \
        [expr {max([$box xMin] - round($halo * $dbu), [$core xMin])}] \
        [expr {max([$box yMin] - round($halo * $dbu), [$core yMin])}] \
        [expr {min([$box xMax] + round($halo * $dbu), [$core xMax])}] \
        [expr {min([$box yMax] + round($halo * $dbu), [$core yMax])}]]
}

# North of the action-list SRAM the west region reaches nothing but round
# that SRAM, and the placer had put 1,100 channel 0 cells and 470 elastic
# buffer cells there. The rows under the channel 0 SRAM's west end stay open
# for its capture registers.
odb::dbBlockage_create $block \
    [expr {round($core_x0 * $dbu)}] \
    [expr {round(($action_y + $action_height + $halo) * $dbu)}] \
    [expr {round(($west_region_x1 - $gap) * $dbu)}] \
    [expr {round($core_y1 * $dbu)}]

# The gaps between the SRAMs of a row carry wires only.
for {set column 1} {$column < 4} {incr column} {
    set x0 [expr {round(([lindex $column_x $column] - $gap) * $dbu)}]
    set x1 [expr {round([lindex $column_x $column] * $dbu)}]
    foreach {y0 y1} [list $core_y0 [expr {$core_y0 + $queue_height + $halo}] \
                          [expr {$core_y1 - $queue_height - $halo}] $core_y1] {
        set blockage [odb::dbBlockage_create $block $x0 [expr {round($y0 * $dbu)}] $x1 [expr {round($y1 * $dbu)}]]
        $blockage setSoft
    }
}

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every port is placed from the pin order file alone
set pin_file $::env(PIN_ORDER_FILE)
set die_x1   [expr {double([$die xMax]) / $dbu}]
set die_y1   [expr {double([$die yMax]) / $dbu}]
set file     [open $pin_file]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(\w+)(?:\[(\d+):(\d+)\])?\s+(west|east|north|south)\s+(\w+)\s+(-?[\d.]+)(?:\s+(-?[\d.]+))?\s*$} \
            $line -> base first last edge layer position pitch]} {
        error "$pin_file: cannot read '$line'"
    }
    if {$first eq ""} {
        set names [list $base]
    } else {
        set names {}
        for {set bit $first} {$bit <= $last} {incr bit} {
            lappend names [format "%s\[%d\]" $base $bit]
        }
    }
    if {$pitch eq ""} {
        set pitch 0.0
    }
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $position];        set size {0.6 0.3} }
            east  { set location [list $die_x1 $position];  set size {0.6 0.3} }
            north { set location [list $position $die_y1];  set size {0.3 0.6} }
            south { set location [list $position 0];        set size {0.3 0.6} }
        }
        if {[$block findBTerm $name] eq "NULL"} {
            error "$pin_file: no port $name"
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}
close $file

set unplaced {}
foreach port [$block getBTerms] {
    set pins [$port getBPins]
    if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
        lappend unplaced [$port getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place: $unplaced"
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

# The starting utilization is kept with the design for the placed check.
set core_um2 [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set start_utilization [expr {100 * ($cell_area + $macro_area) / $core_um2}]
odb::dbDoubleProperty_create $block floorplan_utilization_pct $start_utilization
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%%" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $start_utilization]
