# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# ==============================================================================

set block     [ord::get_db_block]
set dbu       [[ord::get_db_tech] getDbUnitsPerMicron]
set chains    $::env(SCAN_CHAINS)
set max_flops $::env(SCAN_MAX_FLOPS)

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# The flops take scan_en through a buffer of their own, which the floorplan's
# buffer removal has no chance to take out by now.
set scan_enable [odb::dbNet_create $block scan_enable_flops]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] scan_enable_buffer]
[$buffer findITerm A] connect [[$block findBTerm scan_en] getNet]
[$buffer findITerm X] connect $scan_enable
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
$buffer setLocation [expr {[[$block getCoreArea] xMin] + 2000}] [$pin_box yMin]
$buffer setPlacementStatus PLACED
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        [$inst findITerm SCE] connect $scan_enable
    }
}

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

# Chains 0 to 13 take ev_clk, 14 rx_clk and 15 reg_clk. The clock gates pass
# ev_clk to the channel and lookup flops, so those count as ev_clk.
set domains [dict create ev_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13} rx_clk {14} reg_clk {15}]

set assigned [dict create]
dict for {clock chain_list} $domains {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
        set inst [sta::sta_to_db_inst $cell]
        if {[$inst findITerm SCD] eq "NULL" || [dict exists $assigned [$inst getName]]} {
            continue
        }
        dict set assigned [$inst getName] $clock
        lassign [$inst getLocation] x y
        lappend flops [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    dict set domain_flops $clock $flops
}

set missing {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL" && ![dict exists $assigned [$inst getName]]} {
        lappend missing [$inst getName]
    }
}
if {[llength $missing]} {
    error "scan flops on no functional clock: [lrange $missing 0 9]"
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------

# Each domain's flops are cut into vertical strips, one strip a chain, and each
# strip is walked in a serpentine of 20 um bands. A chain never ends on the
# first stage of a synchronizer, which would then drive the scan output.
set order {}
dict for {clock chain_list} $domains {
    set flops [lsort -real -index 1 [dict get $domain_flops $clock]]
    set count [llength $chain_list]
    set size  [expr {int(ceil(double([llength $flops]) / $count))}]
    # Over-long chains are still stitched, so that placement goes on, and the
    # floorplan check fails on them.
    if {$size > $max_flops} {
        utl::warn FLW 901 "$clock has [llength $flops] flops, more than $count chains of $max_flops"
    }
    for {set index 0} {$index < $count} {incr index} {
        set strip [lrange $flops [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        set keyed {}
        foreach flop $strip {
            lassign $flop inst x y
            set band [expr {int($y / 20.0)}]
            set key [expr {$band % 2 ? -$x : $x}]
            lappend keyed [list $inst $band $key]
        }
        set walk {}
        foreach flop [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
            lappend walk [lindex $flop 0]
        }
        set last [expr {[llength $walk] - 1}]
        while {$last > 0 && [string match "*first_stage*" [[lindex $walk $last] getName]]} {
            incr last -1
        }
        if {$last < [llength $walk] - 1} {
            set walk [concat [lreplace $walk $last $last] [list [lindex $walk $last]]]
        }
        dict set order [lindex $chain_list $index] $walk
    }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

# Every scan output is tied low in the RTL, behind the port buffer that global
# placement added or directly. The tie cell is removed and the chain's last
# flop drives the port buffer, which is added where placement left none.
set out_buffer [[ord::get_db] findMaster sg13g2_buf_2]
for {set chain 0} {$chain < $chains} {incr chain} {
    set walk [dict get $order $chain]
    if {[llength $walk] == 0} {
        error "scan chain $chain has no flops"
    }

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $walk {
        set pin [$inst findITerm SCD]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $previous
        set previous [[$inst findITerm Q] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_q_[string map {/ _ . _ [ _ ] _} [$inst getName]]"]
            [$inst findITerm Q] connect $previous
        }
    }

    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set drivers [$port_net getITerms]
    if {[llength $drivers] != 1} {
        error "scan_out\[$chain\] has loads or drivers other than its tie"
    }
    set driver [[lindex $drivers 0] getInst]
    if {[$driver findITerm A] eq "NULL"} {
        odb::dbInst_destroy $driver
        set driver [odb::dbInst_create $block $out_buffer "scan_out_buffer_$chain"]
        [$driver findITerm X] connect $port_net
        lassign [[lindex $walk end] getLocation] x y
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
    } else {
        set tie_net [[$driver findITerm A] getNet]
        [$driver findITerm A] disconnect
        if {[llength [$tie_net getITerms]] != 1} {
            error "the tie of scan_out\[$chain\] drives other pins"
        }
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
    [$driver findITerm A] connect $previous

    set last [lindex $walk end]
    puts [format "scan chain %2d: %4d flops, %s, ends on %s" $chain [llength $walk] \
        [dict get $assigned [[lindex $walk 0] getName]] [$last getName]]
}
global_connect
