# ==============================================================================
# check_placed.tcl
# Constraint, macro and supply checks of the placed block
# ==============================================================================

set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL: $message"
}

# Runs a command with its messages captured. The capture also swallows a Tcl
# error, so a command that did not reach its end is a failure of its own.
proc captured {command} {
    set ::captured_done 0
    with_output_to_variable output "$command\nset ::captured_done 1"
    if {!$::captured_done} {
        fail "could not run '$command': [string trim $output]"
    }
    return $output
}

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
set sdc   [file normalize [file join [file dirname [info script]] .. constraints func.sdc]]

# Every object that the SDC names must exist. OpenSTA only warns about a name
# that matches nothing, so its messages are read back.
foreach line [split [captured "read_sdc $sdc"] "\n"] {
    if {[regexp {\[(WARNING|ERROR) STA-\d+\]} $line]} {
        fail "constraints: [string trim $line]"
    }
}

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Timing checks
# ------------------------------------------------------------------------------

set setup_messages [captured "check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops"]
foreach line [split $setup_messages "\n"] {
    if {[string trim $line] ne ""} {
        fail "check_setup: [string trim $line]"
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set die   [$block getDieArea]
set core  [$block getCoreArea]
set grid  [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {[llength $macros] != 10} {
    fail "macros: [llength $macros] found, 10 expected"
}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] <= 0} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
            && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "macro $name overlaps [$other getName]"
        }
    }
}

foreach line [split [captured "check_placement -verbose"] "\n"] {
    if {[regexp {\[(WARNING|ERROR) DPL-\d+\]} $line]} {
        fail "placement: [string trim $line]"
    }
}

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [[$pin getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr unconnected] <= 10} {
                fail "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 10} {
    fail "supply pins: $unconnected unconnected in all"
}
foreach net {VDD VSS} {
    foreach line [split [captured "check_power_grid -net $net"] "\n"] {
        if {[regexp {\[(WARNING|ERROR) PSM-\d+\]} $line]} {
            fail "power grid $net: [string trim $line]"
        }
    }
}

# ------------------------------------------------------------------------------
# Floorplan facts
# ------------------------------------------------------------------------------

proc um {value} {
    return [format %.3f [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}

proc quoted {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc box_json {box} {
    return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
}

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]

set facts {}
lappend facts "\"die\": [box_json $die]"
lappend facts "\"core\": [box_json $core]"
lappend facts [format "\"utilization_pct\": %.2f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
set start [odb::dbDoubleProperty_find $block floorplan_utilization_pct]
if {$start eq "NULL"} {
    fail "the floorplan left no starting utilization"
} else {
    lappend facts [format "\"floorplan_utilization_pct\": %.2f" [$start getValue]]
}

set entries {}
foreach inst $macros {
    lappend entries "{\"name\": [quoted [$inst getName]], \"orient\": \"[$inst getOrient]\", \"box\": [box_json [$inst getBBox]]}"
}
lappend facts "\"macros\": \[\n    [join $entries ",\n    "]\n  \]"

set entries {}
set hard_boxes {}
foreach blockage [$block getBlockages] {
    set soft [expr {[$blockage isSoft] ? "true" : "false"}]
    lappend entries "{\"soft\": $soft, \"box\": [box_json [$blockage getBBox]]}"
    if {![$blockage isSoft]} {
        lappend hard_boxes [$blockage getBBox]
    }
}
lappend facts "\"blockages\": \[\n    [join $entries ",\n    "]\n  \]"

# Cells inside a keep-out, the macros themselves aside
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach keepout $hard_boxes {
        if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax]
            && [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
            incr intruders
            break
        }
    }
}
lappend facts "\"cells_in_keepouts\": $intruders"

# Lookup cells on the far side of a table SRAM or west of the lookup box,
# repair buffers aside. Cells east of the box lie along the spine between the
# SRAM rows and are not counted. Legalization may shift a cell brought to an
# edge, so the count allows it up to the keep-outs.
set box_property [odb::dbStringProperty_find $block lookup_box]
if {$box_property eq "NULL"} {
    fail "placement left no lookup box"
} else {
    set margin [expr {round(10.0 * $dbu)}]
    lassign [$box_property getValue] x0 y0 x1 y1
    set bound_x0 [expr {$x0 - $margin}]
    set bound_y0 [expr {$y0 - $margin}]
    set bound_x1 [expr {$x1 + $margin}]
    set bound_y1 [expr {$y1 + $margin}]
    set lookup_cells 0
    set lookup_outside 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![string match u_lookup/* [$inst getName]]} {
            continue
        }
        # Repair buffers take the hierarchy of the net that they serve
        if {[regexp {/(wire|place|fanout|split|rebuffer|hold|load_slew|input|output)\d+$} [$inst getName]]} {
            continue
        }
        incr lookup_cells
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x < $bound_x0 || ($x <= $bound_x1 && ($y < $bound_y0 || $y > $bound_y1))} {
            incr lookup_outside
        }
    }
    lappend facts "\"lookup_region\": \[[um $x0], [um $y0], [um $x1], [um $y1]\]"
    lappend facts "\"lookup_cells\": $lookup_cells"
    lappend facts "\"lookup_cells_outside\": $lookup_outside"
}

set entries {}
set supply_layers {}
foreach port [$block getBTerms] {
    if {[$port getSigType] in {POWER GROUND}} {
        foreach pin [$port getBPins] {
            foreach shape [$pin getBoxes] {
                lappend supply_layers [[$shape getTechLayer] getName]
            }
        }
        continue
    }
    foreach pin [$port getBPins] {
        foreach shape [$pin getBoxes] {
            lappend entries "{\"name\": [quoted [$port getName]], \"layer\": \"[[$shape getTechLayer] getName]\", \"box\": [box_json $shape]}"
        }
    }
}
lappend facts "\"pins\": \[\n    [join $entries ",\n    "]\n  \]"
lappend facts "\"supply_pin_layers\": \[[join [lmap layer [lsort -unique $supply_layers] {format {"%s"} $layer}] ", "]\]"

# Scan chains, traced from each scan input through the SCD pins and through
# the buffers that repair put on the way
proc buffered_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach pin [[lindex $nets $index] getITerms] {
            set inst [$pin getInst]
            if {[$pin isInputSignal] && [string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    return $nets
}

set clock_of [dict create]
foreach clock {ev_clk rx_clk reg_clk} {
    foreach cell [all_registers -clock $clock -edge_triggered] {
        dict set clock_of [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
lappend facts "\"scan_flops\": $scan_flops"

set entries {}
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set net [$port getNet]
    set count 0
    set clocks {}
    set last ""
    set ends_at_port false
    while {$net ne "NULL" && $count <= $scan_flops} {
        set next "NULL"
        foreach reached [buffered_nets $net] {
            foreach bterm [$reached getBTerms] {
                if {[$bterm getName] eq "scan_out\[$chain\]"} {
                    set ends_at_port true
                }
            }
            foreach pin [$reached getITerms] {
                if {[[$pin getMTerm] getName] eq "SCD"} {
                    set next $pin
                }
            }
        }
        if {$next eq "NULL"} {
            break
        }
        set inst [$next getInst]
        set last [$inst getName]
        incr count
        lappend clocks [expr {[dict exists $clock_of $last] ? [dict get $clock_of $last] : "none"}]
        set net [[$inst findITerm Q] getNet]
    }
    set clock_list [join [lmap clock [lsort -unique $clocks] {format {"%s"} $clock}] ", "]
    lappend entries "{\"chain\": $chain, \"flops\": $count, \"clocks\": \[$clock_list\], \"last\": [quoted $last], \"ends_at_port\": $ends_at_port}"
    incr chain
}
lappend facts "\"chains\": \[\n    [join $entries ",\n    "]\n  \]"

set file [open $::env(FACTS) w]
puts $file "{\n  [join $facts ",\n  "]\n}"
close $file
puts "facts written to $::env(FACTS)"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {[llength $failures]} {
    puts "check_placed: [llength $failures] failures"
    exit 1
}
puts "check_placed: passed"
