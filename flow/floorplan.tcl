# ==============================================================================
# floorplan.tcl
# Outline, SRAM rows, keep-outs and pins
# ==============================================================================

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

set site_width 0.48
set row_height 3.78
set track_x    0.48
set track_y    0.42

proc snap {value pitch} {
    return [expr {round($value / $pitch) * $pitch}]
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Cells and macros as synthesized, with the flops already swapped for their
# scan twins, over 53% of a 4:1 core. Tie cells are left out, because the
# stock step gives each tied pin its own and most are merged after global
# placement.
set utilization 0.53
set aspect      4.0
set margin      $::env(CORE_MARGIN)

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

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_width  [snap [expr {sqrt($core_area * $aspect)}] $site_width]
set core_height [snap [expr {$core_width / $aspect}] $row_height]
set core_x      [expr {ceil($margin / $site_width) * $site_width}]
set core_y      [expr {ceil($margin / $row_height) * $row_height}]
set die_width   [expr {$core_width + 2 * $core_x}]
set die_height  [expr {$core_height + 2 * $core_y}]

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
set spine_y [snap [expr {($core_y0 + $core_y1) / 2}] $track_y]

# ------------------------------------------------------------------------------
# SRAMs
# ------------------------------------------------------------------------------

set halo     10.0
set gap      30.0
set west_gap 40.0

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

# The map SRAM sits in the north of the west region, pins facing south.
set map_master [$map_ram getMaster]
set map_width  [expr {double([$map_master getWidth]) / $dbu}]
set map_height [expr {double([$map_master getHeight]) / $dbu}]
set map_x [snap [expr {($core_x0 + $west_region_x1 - $map_width) / 2}] $site_width]
place_macro $map_ram $map_x [expr {$core_y1 - $map_height}] R0

# The action-list SRAM lies on the spine line from the west region into column
# 0, mirrored so that its pins face north toward the lookup logic.
set action_master [$action_ram getMaster]
set action_width  [expr {double([$action_master getWidth]) / $dbu}]
set action_height [expr {double([$action_master getHeight]) / $dbu}]
set action_x [expr {$core_x0 + $west_gap}]
set action_y [snap [expr {$spine_y - $action_height / 2}] $track_y]
place_macro $action_ram $action_x $action_y MX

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

set pin_pitch 5.04

proc place_ports {ports layer edge start step} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set top [expr {double([[[ord::get_db_block] getDieArea] yMax]) / $dbu}]
    set position $start
    foreach port $ports {
        switch $edge {
            west  { set location [list 0 $position];    set size {0.6 0.3} }
            north { set location [list $position $top]; set size {0.3 0.6} }
            south { set location [list $position 0];    set size {0.3 0.6} }
        }
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size \
            -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# West edge: ev_clk at the spine, the link above it, resets and test below.
set link_ports [concat [port_names {link_data[*]}] rx_clk [port_names {link_k[*]}]]
set test_ports [concat rx_rst_n ev_rst_n reg_rst_n scan_clk scan_mode scan_en \
                       [port_names {scan_in[*]}] [port_names {scan_out[*]}]]
place_ports ev_clk Metal3 west $spine_y 0
place_ports $link_ports Metal3 west [expr {$spine_y + 6 * $pin_pitch}] $pin_pitch
place_ports $test_ports Metal3 west [expr {$spine_y - 6 * $pin_pitch}] [expr {-$pin_pitch}]

# North edge: each column's two pulses in the gap west of it, so that the
# outputs keep the driver bank's order.
for {set column 0} {$column < 4} {incr column} {
    set x [snap [expr {[lindex $column_x $column] - $gap / 2 - $track_x}] $track_x]
    place_ports [list "pulse_out\[[expr {2 * $column}]\]" "pulse_out\[[expr {2 * $column + 1}]\]"] \
        Metal4 north $x [expr {2 * $track_x}]
}

# South edge: the register port at the west end, reg_clk in its middle.
set register_ports [concat reg_req reg_wr [port_names {reg_addr[*]}] [port_names {reg_wdata[*]}] \
                           reg_clk [port_names {reg_rdata[*]}] reg_ack reg_irq]
set south_step [snap [expr {($west_region_x1 - $core_x0 - 40.0) / [llength $register_ports]}] $track_x]
place_ports $register_ports Metal4 south [snap [expr {$core_x0 + 20.0}] $track_x] $south_step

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
