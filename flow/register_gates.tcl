# =============================================================================
# register_gates.tcl
# Register-level gates cloned by location
# =============================================================================

# The RTL gives each register group one gate, which drives up to 64 flops
# spread over its region. Each gate is cloned here so that every clone
# drives at most five flops beside it directly and stands as the last stage
# of its region's leaf tree. The sg13g2_slgcp_1 output reaches the 150 ps
# clock-pin slew limit at the typical corner near 33 fF, and five flops with
# their wire load it with about 25 fF. The flops without a register-level
# gate get an sg13g2_buf_1 in the same place (balance_flops), whose drive
# equals the gate cell's and whose delay is about 0.04 ns shorter, so that
# gated and ungated flops end on like stages.
set gate_fanout 5

# A group's load is also held to 27 fF: its clock pins' capacitance from
# Liberty and its wire, estimated as half the perimeter of the group's box
# at the clock wire's 0.145 fF/um with a fifth more for the branches. At
# the typical corner sg13g2_slgcp_1 and sg13g2_buf_1 then stay near 0.12 ns
# of slew, under the 150 ps limit. Cut by count alone, the leaf nets'
# outlying flops made groups of up to 400 um, whose last stage took 0.4 to
# 0.5 ns at the slow corner (run r27, placement estimate), and 12 % of the
# last stages of a trial tree went over the slew limit.
set ::gate_load_ff   27.0
set ::wire_ff_per_um [expr {0.145 * 1.2}]

proc group_load {sinks} {
  set pins 0.0
  foreach iterm $sinks {
    set pins [expr {$pins + [pin_capacitance_ff $iterm]}]
  }
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])
                  / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  expr {$pins + $span * $::wire_ff_per_um}
}

# Clock pin capacitance from the Liberty that the session has read, in fF
proc pin_capacitance_ff {iterm} {
  set master [[$iterm getInst] getMaster]
  set key    "[$master getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::pin_capacitance($key)]} {
    set cell [sta::find_liberty_cell [$master getName]]
    set port [expr {$cell eq "NULL" || $cell eq "" ? "NULL" : [$cell find_liberty_port [[$iterm getMTerm] getName]]}]
    if {$port eq "NULL" || $port eq ""} {
      error "no Liberty capacitance for $key"
    }
    set ::pin_capacitance($key) [expr {[$port capacitance NULL max] * 1e15}]
  }
  return $::pin_capacitance($key)
}

# Sinks in groups of at most fanout within the load limit, each cut across
# the longer side of the sinks' box, in parts of nearly equal size
proc split_sinks {sinks fanout} {
  set count [llength $sinks]
  if {$count == 1 || ($count <= $fanout && [group_load $sinks] <= $::gate_load_ff)} {
    return [list $sinks]
  }
  set xs [lmap iterm $sinks {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $sinks {lindex [$iterm getAvgXY] 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set parts  [expr {max(2, int(ceil($count / double($fanout))))}]
  set axis   [expr {$span_x >= $span_y ? 1 : 2}]
  set keyed  [lmap iterm $sinks {list [lindex [$iterm getAvgXY] $axis] $iterm}]
  set sorted [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
  set first  [expr {($parts + 1) / 2}]
  set cut    [expr {max(1, min($count - 1, int(round($count * double($first) / $parts))))}]
  concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $fanout] \
         [split_sinks [lrange $sorted $cut end] $fanout]
}

proc place_at_sinks {inst sinks} {
  lassign [sink_centroid $sinks] x y
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [expr {int($x - [$master getWidth] / 2.0)}] [expr {int($y - [$master getHeight] / 2.0)}]
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Register-level gates of ev_clk
# -----------------------------------------------------------------------------

set block     [ord::get_db_block]
set gate_list {}
foreach inst [$block getInsts] {
  if {[clock_cell_class $inst] eq "gate" && ![is_regional_gate $inst]} {
    lappend gate_list $inst
  }
}

set clones 0
set flops  0
foreach gate $gate_list {
  set name   [$gate getName]
  set output [[output_iterm $gate] getNet]
  if {$output eq "NULL"} {
    error "register-level gate $name drives nothing"
  }
  $gate setDoNotTouch 0

  # Placement repair leaves clock nets alone, so the flops hang on the gate
  # itself. A buffer there would take a clone's place in the tree.
  set sinks [clock_sinks $output]
  foreach iterm [net_loads $output] {
    set inst [$iterm getInst]
    if {[clock_cell_class $inst] in {buffer inverter}} {
      error "register-level gate $name drives [$inst getName], a [[$inst getMaster] getName]"
    }
  }
  foreach iterm $sinks {
    if {[clock_cell_class [$iterm getInst]] eq "gate"} {
      error "register-level gate $name drives another gate, [[$iterm getInst] getName]"
    }
  }
  incr flops [llength $sinks]

  set groups [split_sinks $sinks $gate_fanout]
  place_at_sinks $gate [lindex $groups 0]

  set clock  [[$gate findITerm CLK] getNet]
  set enable [[$gate findITerm GATE] getNet]
  set test   [[$gate findITerm SCE] getNet]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$gate getMaster] ${name}_clone_$index]
    set net   [odb::dbNet_create $block [$output getName]_clone_$index]
    $net setSigType CLOCK
    [$clone findITerm CLK]  connect $clock
    [$clone findITerm GATE] connect $enable
    [$clone findITerm SCE]  connect $test
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    place_at_sinks $clone $group
    incr clones
  }
}
puts "register-level gates: [llength $gate_list] in the netlist drive $flops flops, $clones clones added, at most $gate_fanout flops each"

# -----------------------------------------------------------------------------
# Balance buffers
# -----------------------------------------------------------------------------

# The flops that hang directly on the given leaf nets get sg13g2_buf_1
# stages by location, at most fanout flops each within the group span. Gates and SRAM clock pins
# stay on the net.
proc balance_flops {nets fanout} {
  set block   [ord::get_db_block]
  set master  [[ord::get_db] findMaster sg13g2_buf_1]
  set buffers 0
  set flops   0
  foreach net $nets {
    set sinks [lmap iterm [net_loads $net] {
      expr {[clock_cell_class [$iterm getInst]] eq "other" && ![is_macro_sink $iterm] ? $iterm : [continue]}
    }]
    if {[llength $sinks] == 0} {
      continue
    }
    incr flops [llength $sinks]
    set index 0
    foreach group [split_sinks $sinks $fanout] {
      set name   [$net getName]_balance_[incr index]
      set buffer [odb::dbInst_create $block $master ${name}_cell]
      set output [odb::dbNet_create $block $name]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $output
      }
      place_at_sinks $buffer $group
      incr buffers
    }
  }
  puts "balance buffers: $buffers added for $flops flops without a register-level gate"
}
