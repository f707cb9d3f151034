# =============================================================================
# cts_trunk.tcl
# ev_clk trunk and regional gates ahead of the leaf trees
# =============================================================================

source [file join [file dirname [info script]] clock_network.tcl]

# -----------------------------------------------------------------------------
# Placement helpers
# -----------------------------------------------------------------------------

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Macros and hard placement blockages, grown by a small margin, in um
proc obstacles {} {
  set margin 2.0
  set block  [ord::get_db_block]
  set boxes  {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  lmap box $boxes {
    list [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
         [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]
  }
}

proc obstacle_at {x y} {
  foreach box $::obstacles {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return $box
    }
  }
  return {}
}

# Nearest point outside every obstacle, moving along x, along y, or either way
proc clear_of_macros {x y axis} {
  for {set pass 0} {$pass < 4} {incr pass} {
    set box [obstacle_at $x $y]
    if {$box eq ""} {
      break
    }
    lassign $box x0 y0 x1 y1
    set moves {}
    if {$axis ne "y"} {
      lappend moves [list $x0 $y] [list $x1 $y]
    }
    if {$axis ne "x"} {
      lappend moves [list $x $y0] [list $x $y1]
    }
    set best {}
    foreach move $moves {
      set distance [expr {abs([lindex $move 0] - $x) + abs([lindex $move 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$move]
      }
    }
    lassign $best -> x y
  }
  list $x $y
}

# Buffer positions along the spine from x_from to x_to, at most one pitch
# apart. A run that meets an obstacle crosses it on one span and restarts
# from its far side.
proc run_positions {x_from x_to} {
  set count [expr {max(1, int(ceil(abs($x_to - $x_from) / $::trunk_pitch - 1e-6)))}]
  set positions {}
  for {set i 1} {$i <= $count} {incr i} {
    set x [expr {$x_from + ($x_to - $x_from) * $i / double($count)}]
    set box [obstacle_at $x $::spine_y]
    if {$box ne "" && $i < $count} {
      set far [expr {$x_to > $x_from ? [lindex $box 2] : [lindex $box 0]}]
      if {($x_to - $far) * ($x_to - $x_from) > 0} {
        return [concat $positions [list $far] [run_positions $far $x_to]]
      }
    }
    lappend positions [lindex [clear_of_macros $x $::spine_y x] 0]
  }
  return $positions
}

proc place_centred {inst x y} {
  set master [$inst getMaster]
  $inst setOrient R0
  $inst setLocation [dbu [expr {$x - [um [$master getWidth]] / 2.0}]] \
                    [dbu [expr {$y - [um [$master getHeight]] / 2.0}]]
  $inst setPlacementStatus PLACED
}

proc move_loads {loads net} {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

# -----------------------------------------------------------------------------
# Trunk cells
# -----------------------------------------------------------------------------

set ::trunk_master  [[ord::get_db] findMaster sg13g2_buf_16]
set ::trunk_cells   {}
set ::trunk_nets    {}
set ::trunk_nodes   [dict create]

# One trunk buffer at (x, y) on the given input net. Its output net takes the
# name, and the cell the name with _cell, since a netlist cannot hold a cell
# and a net of one name.
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst  [odb::dbInst_create $block $::trunk_master ${name}_cell]
  set net   [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  place_centred $inst $x $y
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  lappend ::trunk_cells $inst
  lappend ::trunk_nets  $net
  set depth 1
  if {[dict exists $::trunk_nodes [$input getName]]} {
    set depth [expr {[dict get $::trunk_nodes [$input getName] depth] + 1}]
  }
  dict set ::trunk_nodes $name [dict create net $net x $x y $y depth $depth]
  return $net
}

# Buffers at most one trunk pitch apart along the spine, the last at x_to
proc trunk_run {input name x_from x_to} {
  set net $input
  set i   0
  foreach x [run_positions $x_from $x_to] {
    set net [trunk_buffer ${name}_[incr i] $x $::spine_y $net]
  }
  return $net
}

# Binary tree from x_from over columns of {x gates}, so that every column
# tap sees the same number of buffers and the same wire length.
proc trunk_tree {input name x_from columns} {
  if {[llength $columns] == 1} {
    lassign [lindex $columns 0] x gates
    set net $input
    if {abs($x - $x_from) > 1.0} {
      set net [trunk_run $input $name $x_from $x]
    }
    foreach gate $gates {
      dict set ::gate_nets [$gate getName] $net
    }
    return
  }
  set half [expr {[llength $columns] / 2}]
  foreach part [list [lrange $columns 0 $half-1] [lrange $columns $half end]] side {west east} {
    set xs     [lmap column $part {lindex $column 0}]
    set x_node [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set net    [trunk_run $input ${name}_$side $x_from $x_node]
    trunk_tree $net ${name}_$side $x_node $part
  }
}

# Padding chain from a stem node to (x, y), one buffer per missing stage
proc pad_chain {name node stages x y} {
  set net [dict get $::trunk_nodes $node net]
  set x0  [dict get $::trunk_nodes $node x]
  set y0  [dict get $::trunk_nodes $node y]
  for {set i 1} {$i <= $stages} {incr i} {
    set xi [expr {$x0 + ($x - $x0) * $i / double($stages)}]
    set yi [expr {$y0 + ($y - $y0) * $i / double($stages)}]
    lassign [clear_of_macros $xi $yi both] xi yi
    set net [trunk_buffer ${name}_$i $xi $yi $net]
  }
  return $net
}

# Stem node nearest to x that still leaves room for padding
proc stem_tap {x max_depth} {
  set best ""
  dict for {name node} $::trunk_nodes {
    if {![string match ev_clk_trunk_stem_* $name] && $name ne "ev_clk_trunk_root"} {
      continue
    }
    if {[dict get $node depth] > $max_depth} {
      continue
    }
    set distance [expr {abs([dict get $node x] - $x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best          $name
      set best_distance $distance
    }
  }
  return $best
}

proc pin_arrival {iterm} {
  set arrival [get_property [sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at [[$iterm getInst] getName]"
  }
  return $arrival
}

proc pad_insert {net name} {
  set inst [insert_stage $net $::trunk_master $name]
  lappend ::trunk_cells $inst
  lappend ::trunk_nets  [[$inst findITerm X] getNet]
  puts "ev_clk trunk: [$inst getName] inserted"
}

# Buffer-to-buffer spans over 100 um from the clock pin back to the root.
# Each such span of the routed trunk arrived 15 to 31 ps later than the
# placement estimate in r11 (slow corner), whatever its length: the via
# stacks and pin access at both ends, which the estimate leaves out. The
# pads of a branch stand close together and cost nothing of the kind.
proc long_spans {iterm} {
  set spans 0
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "NULL"} {
      return $spans
    }
    set from [[$driver getInst] getBBox]
    set to   [[$iterm getInst] getBBox]
    set distance [expr {abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])}]
    if {$distance > [dbu 100.0]} {
      incr spans
    }
    set inst [$driver getInst]
    if {[clock_cell_class $inst] ne "buffer"} {
      return $spans
    }
    set iterm [$inst findITerm A]
  }
}

proc pad_remove {inst} {
  set ::trunk_cells [lsearch -all -inline -not -exact $::trunk_cells $inst]
  set ::trunk_nets  [lsearch -all -inline -not -exact $::trunk_nets [[$inst findITerm X] getNet]]
  remove_stage $inst
}

# Sinks in order of x, cut where the next sink lies more than a gap beyond
# the last or more than a span beyond the first of its group
proc sink_groups {sinks span gap} {
  set located [lmap iterm $sinks {
    set box [[$iterm getInst] getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] $iterm
  }]
  set groups {}
  set group  {}
  foreach entry [lsort -real -index 0 $located] {
    lassign $entry x iterm
    if {[llength $group] > 0 && ($x - $last > $gap || $x - $first > $span)} {
      lappend groups $group
      set group {}
    }
    if {[llength $group] == 0} {
      set first $x
    }
    lappend group $iterm
    set last $x
  }
  lappend groups $group
  lsort -decreasing -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} $groups
}

# Driver beside the source and buffers at most one branch pitch apart to the
# group's centroid, whose last net takes the group's sinks
proc branch_run {name source x0 y0 sinks} {
  lassign [sink_centroid $sinks] x y
  lassign [clear_of_macros [um $x] [um $y] both] x y
  set net   [trunk_buffer ${name}_0 $x0 $y0 $source]
  set count [expr {int(ceil((abs($x - $x0) + abs($y - $y0)) / $::branch_pitch - 1e-6))}]
  for {set i 1} {$i <= $count} {incr i} {
    set xi [expr {$x0 + ($x - $x0) * $i / double($count)}]
    set yi [expr {$y0 + ($y - $y0) * $i / double($count)}]
    lassign [clear_of_macros $xi $yi both] xi yi
    set net [trunk_buffer ${name}_$i $xi $yi $net]
  }
  move_loads $sinks $net
  lappend ::branch_nets $net
  return $net
}

# -----------------------------------------------------------------------------
# Root and regions
# -----------------------------------------------------------------------------

set block    [ord::get_db_block]
set core     [$block getCoreArea]
set ::obstacles [obstacles]
set root_net [clock_root_net $block ev_clk]

# Synthesis marks the clock cells dont_touch, which also bars moving their
# pins to new nets. The mark is lifted here and set again once the trunk
# stands, on the regional gates and the muxes alone. The register-level
# gates stay free of it, so that repair can buffer their enables.
set held_cells {}
foreach inst [$block getInsts] {
  if {[clock_cell_class $inst] in {gate mux} && [$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    if {[clock_cell_class $inst] eq "mux" || [is_regional_gate $inst]} {
      lappend held_cells $inst
    }
  }
}

source [file join [file dirname [info script]] register_gates.tcl]

# Placement repair may have buffered the root; those buffers go so that
# every gate and always-on sink hangs on the root itself.
set stripped 0
set pending  [list $root_net]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[clock_cell_class $inst] ne "buffer"} {
      continue
    }
    set output [[output_iterm $inst] getNet]
    move_loads [net_loads $output] $root_net
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr stripped
    lappend pending $root_net
  }
}
puts "ev_clk trunk: $stripped buffers removed from [$root_net getName]"

set regions [ev_clk_regions $block]
set labels  [lsort [dict keys $regions]]
puts "ev_clk trunk: regions $labels"
if {[llength [lsearch -all $labels channel*]] != 8 || "lookup" ni $labels} {
  error "expected eight channel gates and one lookup gate on ev_clk, found $labels"
}

# -----------------------------------------------------------------------------
# Spine and columns
# -----------------------------------------------------------------------------

# The spine runs midway between the pin edges of the two queue SRAM rows
set core_middle [expr {([um [$core yMin]] + [um [$core yMax]]) / 2.0}]
set north_edges {}
set south_edges {}
set taps        {}
foreach label [lsearch -all -inline $labels channel*] {
  set macros [lsort -unique [lmap iterm [dict get $regions $label sinks] {
    if {![is_macro_sink $iterm]} continue
    $iterm getInst
  }]]
  if {[llength $macros] != 1} {
    error "$label clocks [llength $macros] macros, expected its queue SRAM"
  }
  set box [[lindex $macros 0] getBBox]
  set x   [expr {([um [$box xMin]] + [um [$box xMax]]) / 2.0}]
  if {([um [$box yMin]] + [um [$box yMax]]) / 2.0 > $core_middle} {
    lappend north_edges [um [$box yMin]]
    set side north
  } else {
    lappend south_edges [um [$box yMax]]
    set side south
  }
  lappend taps [list $x $side [dict get $regions $label gate]]
}
if {[llength $north_edges] == 0 || [llength $south_edges] == 0} {
  error "queue SRAMs do not form a north and a south row"
}
set ::spine_y [expr {([tcl::mathfunc::min {*}$north_edges] + [tcl::mathfunc::max {*}$south_edges]) / 2.0}]

# North and south SRAMs of one column share a tap
set columns {}
foreach tap [lsort -real -index 0 $taps] {
  lassign $tap x side gate
  if {[llength $columns] > 0 && abs($x - [lindex $columns end 0]) < 100.0} {
    lassign [lindex $columns end] x_column gates
    lset columns end [list [expr {($x_column + $x) / 2.0}] [concat $gates $gate]]
  } else {
    lappend columns [list $x [list $gate]]
  }
  dict set gate_sides [$gate getName] $side
}
if {[llength $columns] & ([llength $columns] - 1)} {
  error "[llength $columns] channel columns cannot form a binary tree"
}
set column_xs   [lmap column $columns {lindex $column 0}]
set x_middle    [expr {([tcl::mathfunc::min {*}$column_xs] + [tcl::mathfunc::max {*}$column_xs]) / 2.0}]
puts [format "ev_clk trunk: spine at y %.1f, %d columns, tree root at x %.1f" \
        $::spine_y [llength $columns] $x_middle]

# -----------------------------------------------------------------------------
# Scan mux and root buffer
# -----------------------------------------------------------------------------

set pin_box [[$block findBTerm ev_clk] getBBox]
set pin_y   [expr {([um [$pin_box yMin]] + [um [$pin_box yMax]]) / 2.0}]
set x_root  [expr {[um [$core xMin]] + 6.0}]
lassign [clear_of_macros $x_root $pin_y y] x_root pin_y

# Any port buffer and the mux go to the pin, so that the trunk starts there
set net [[$block findBTerm ev_clk] getNet]
while {1} {
  set loads [net_loads $net]
  if {[llength $loads] != 1} {
    error "ev_clk reaches [llength $loads] pins ahead of its scan mux"
  }
  set inst [[lindex $loads 0] getInst]
  place_centred $inst $x_root $pin_y
  if {[clock_cell_class $inst] ne "buffer"} {
    break
  }
  set net [[output_iterm $inst] getNet]
}
set mux $inst

# Four stem spans from the west pin to the tree root. At 500 um the clear
# spine took a fifth stage, about 0.075 ns more on every sink.
set ::trunk_pitch 550.0
set root_out [trunk_buffer ev_clk_trunk_root [expr {$x_root + 12.0}] $pin_y $root_net]

# -----------------------------------------------------------------------------
# Stem and channel tree
# -----------------------------------------------------------------------------

set stem_end [trunk_run $root_out ev_clk_trunk_stem [expr {$x_root + 12.0}] $x_middle]
set ::gate_nets [dict create]
trunk_tree $stem_end ev_clk_trunk_tree $x_middle $columns

set gate_offset 6.0
set channel_depth {}
foreach label [lsearch -all -inline $labels channel*] {
  set gate [dict get $regions $label gate]
  set net  [dict get $::gate_nets [$gate getName]]
  set node [dict get $::trunk_nodes [$net getName]]
  set y    [expr {[dict get $gate_sides [$gate getName]] eq "north" ? $::spine_y + $gate_offset : $::spine_y - $gate_offset}]
  place_centred $gate [dict get $node x] $y
  move_loads [list [$gate findITerm CLK]] $net
  lappend channel_depth [dict get $node depth]
}
if {[llength [lsort -unique $channel_depth]] != 1} {
  error "channel gates sit at unequal tree depths $channel_depth"
}
set depth [lindex $channel_depth 0]

# -----------------------------------------------------------------------------
# Lookup and always-on branches
# -----------------------------------------------------------------------------

# Each region's sinks are split by location before the tree builder sees
# them. It spans one tree over all the sinks of a net, so a few registers
# placed far from their region (the sticky status flags beside the register
# port) stretched every path of that region to their distance.
set group_span 1000.0
set group_gap  300.0

# A branch has no taps on the way, so its buffers stand twice the trunk
# pitch apart, a stage costing far more than the wire between. At the trunk
# pitch the longest branches (status flags 2,700 um west of channels 6 and 7)
# arrived last.
set ::branch_pitch 1000.0
set ::branch_nets  {}

# The lookup gate sits on the spine at its region's centroid and is padded
# to the channel gates' depth. The always-on branch gets one stage more for
# the regional gate that it lacks, and its root buffer matches a gate driver.
set lookup_gate [dict get $regions lookup gate]
lassign [sink_centroid [dict get $regions lookup sinks]] x y
lassign [clear_of_macros [um $x] $::spine_y both] x y
set tap         [stem_tap $x [expr {$depth - 1}]]
set tap_depth   [dict get $::trunk_nodes $tap depth]
set lookup_net  [pad_chain ev_clk_trunk_lookup_pad $tap [expr {$depth - $tap_depth}] $x $y]
place_centred $lookup_gate [expr {$x + 8.0}] $y
move_loads [list [$lookup_gate findITerm CLK]] $lookup_net

set always_on_groups [sink_groups [dict get $regions always_on sinks] $group_span $group_gap]
set always_on_sinks  [lindex $always_on_groups 0]
lassign [sink_centroid $always_on_sinks] x y
lassign [clear_of_macros [um $x] [um $y] both] x y
set tap       [stem_tap $x [expr {$depth - 1}]]
set tap_depth [dict get $::trunk_nodes $tap depth]
set pad_net   [pad_chain ev_clk_trunk_always_on_pad $tap [expr {$depth - $tap_depth + 1}] $x $y]
set always_on_net [trunk_buffer ev_clk_always_on [expr {$x + 8.0}] $y $pad_net]
move_loads $always_on_sinks $always_on_net
set always_on_root [lindex $::trunk_cells end]
set k 0
foreach group [lrange $always_on_groups 1 end] {
  branch_run ev_clk_branch_always_on_[incr k] $pad_net [expr {$x - 8.0 * $k}] $y $group
}

# -----------------------------------------------------------------------------
# Gate drivers
# -----------------------------------------------------------------------------

# sg13g2_slgcp_1 drives weakly, so each gate sees only trunk buffers beside
# it. The first takes the largest group of the region's sinks, and every
# further group gets a branch of its own. The branches cannot start from the
# driver's output, because the tree builder takes every load of that net as a
# sink and stops at the branch's dont_touch buffer (ODB-0370, run r28).
#
# The lookup's first group is halved along its longer side when it holds
# more than 1.25 times a channel's first group, and the second half gets a
# driver of its own beside the gate, so that each leaf tree stays as deep as
# a channel's. In r13's tree the lookup's 1,156 sinks under one driver
# arrived 0.25 ns after the channels' (about 620 each) on average. With the
# register-level gates the sinks are gate clones and ungated flops, about
# 315 a channel and 510 for the lookup (run r27).
set channel_group 0
set gate_drivers {}
foreach label $labels {
  if {$label eq "always_on"} {
    continue
  }
  set gate     [dict get $regions $label gate]
  set groups   [sink_groups [dict get $regions $label sinks] $group_span $group_gap]
  set gate_net [[output_iterm $gate] getNet]
  set driver   [insert_stage $gate_net $::trunk_master ev_clk_gate_driver_$label]
  lappend gate_drivers $driver
  lappend ::trunk_cells $driver
  set box [$gate getBBox]
  set x0  [expr {[um [$box xMax]] + 12.0}]
  set y0  [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  set first [lindex $groups 0]
  if {[string match channel* $label]} {
    set channel_group [expr {max($channel_group, [llength $first])}]
  }
  if {$label eq "lookup" && [llength $first] > 1.25 * $channel_group} {
    set xs     [lmap iterm $first {lindex [$iterm getAvgXY] 1}]
    set ys     [lmap iterm $first {lindex [$iterm getAvgXY] 2}]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis   [expr {$span_x >= $span_y ? 1 : 2}]
    set keyed  [lmap iterm $first {list [lindex [$iterm getAvgXY] $axis] $iterm}]
    set sorted [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
    set middle [expr {[llength $sorted] / 2}]
    set half_net [trunk_buffer ev_clk_gate_driver_${label}_half [expr {[um [$box xMin]] - 18.0}] $y0 $gate_net]
    move_loads [lrange $sorted $middle end] $half_net
    lappend ::branch_nets $half_net
    puts "ev_clk trunk: $label first group halved, [expr {[llength $sorted] - $middle}] sinks on a second driver"
  }
  set k 0
  foreach group [lrange $groups 1 end] {
    incr k
    branch_run ev_clk_branch_${label}_$k $gate_net [expr {$x0 + 12.0 * $k}] $y0 $group
  }
  puts "ev_clk trunk: $label sinks in groups of [join [lmap group $groups {llength $group}] {, }]"
}

# A regional gate drives at most two buffers. The lookup gate with its
# halved group and two far branches drove four and took 0.43 ns at the slow
# corner against 0.20 ns for a channel gate with one, which held the
# lookup's sinks 0.38 ns after the channels' (run r29, placement estimate).
# Its branches move to a clone of the gate beside it, on the same clock,
# enable and test enable, which the regional gate's region keeps.
set gate_clones {}
foreach label $labels {
  if {$label eq "always_on"} {
    continue
  }
  set gate   [dict get $regions $label gate]
  set output [[output_iterm $gate] getNet]
  set loads  [net_loads $output]
  if {[llength $loads] <= 2} {
    continue
  }
  set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_1]
  set net   [odb::dbNet_create $block [$output getName]_clone_1]
  $net setSigType CLOCK
  foreach pin {CLK GATE SCE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  [$clone findITerm GCLK] connect $net
  set branch_loads [lmap iterm $loads {
    expr {[string match ev_clk_branch_* [[$iterm getInst] getName]] ? $iterm : [continue]}
  }]
  move_loads $branch_loads $net
  set box [$gate getBBox]
  place_centred $clone [expr {[um [$box xMin]] - 8.0}] [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  lappend gate_clones $clone
  puts "ev_clk trunk: [$gate getName] cloned for its [llength $branch_loads] branches"
}

# -----------------------------------------------------------------------------
# Legalize and balance
# -----------------------------------------------------------------------------

# Arrivals are balanced with clock wires at Metal5 values, because the trunk
# is routed there; the flow's own values would weigh its long runs as if on
# Metal2 and Metal3.
set channel_clocks [lmap label [lsearch -all -inline $labels channel*] {
  [dict get $regions $label gate] findITerm CLK
}]
set channel_drivers [lmap driver $gate_drivers {
  if {![string match *channel* [$driver getName]]} continue
  $driver findITerm A
}]
set lookup_clock    [$lookup_gate findITerm CLK]
set stage_probe     [[net_driver [[lindex $channel_clocks 0] getNet]] getInst]
set always_on_clock [$always_on_root findITerm A]
set ev_clock        [get_clocks ev_clk]
set_propagated_clock $ev_clock
set_wire_rc -clock -layer Metal5

# The flow leaves the scan controls free, and their input delays would
# otherwise reach the clock pins as data through the muxes and gates.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# Each round legalizes, measures and moves each branch by at most one stage.
# A branch with fewer long spans than the channel gates is held that much
# later, at 22 ps a span, the mean of the stem and tree spans of r11.
set ::span_delay 0.022
for {set round 1} {$round <= 5} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set arrivals [lmap iterm $channel_clocks {pin_arrival $iterm}]
  set low      [tcl::mathfunc::min {*}$arrivals]
  set high     [tcl::mathfunc::max {*}$arrivals]
  set outputs  [lmap iterm $channel_drivers {pin_arrival $iterm}]
  set targets  [list [expr {($low + $high) / 2.0}] \
                     [expr {([tcl::mathfunc::min {*}$outputs] + [tcl::mathfunc::max {*}$outputs]) / 2.0}]]
  set stage    [expr {[pin_arrival [$stage_probe findITerm X]] - [pin_arrival [$stage_probe findITerm A]]}]
  puts [format "ev_clk trunk: round %d, channel gates %.3f to %.3f ns, their outputs %.3f ns, stage %.3f ns" \
          $round $low $high [lindex $targets 1] $stage]
  set changed 0
  set channel_spans [long_spans [lindex $channel_clocks 0]]
  foreach branch {lookup always_on} clock [list $lookup_clock $always_on_clock] target $targets {
    set span_delay [expr {$::span_delay * ($channel_spans - [long_spans $clock])}]
    set early [expr {$target + $span_delay - [pin_arrival $clock]}]
    puts [format "ev_clk trunk: round %d, %s branch %+.3f ns from the channel gates, %.3f ns of spans to make up" \
            $round $branch [expr {-$early}] $span_delay]
    if {$round == 5} {
      continue
    }
    set net [$clock getNet]
    if {$early > 0.6 * $stage} {
      pad_insert $net ev_clk_trunk_${branch}_pad_r$round
      set changed 1
    } elseif {$early < -0.6 * $stage} {
      set driver [[net_driver $net] getInst]
      if {[string match "ev_clk_trunk_${branch}_pad_*" [$driver getName]]} {
        pad_remove $driver
        set changed 1
      }
    }
  }
  if {!$changed} {
    break
  }
}

if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
unset_propagated_clock $ev_clock
unset_case_analysis [get_ports {scan_mode scan_en}]

# -----------------------------------------------------------------------------
# Lock, route rule and leaf trees
# -----------------------------------------------------------------------------

set trunk_rule [$block findNonDefaultRule ev_clk_trunk]
if {$trunk_rule eq "NULL"} {
  create_ndr -name ev_clk_trunk \
             -width   {Metal1:TopMetal2 *1 Metal4:Metal5 *2} \
             -spacing {Metal1:TopMetal2 *1 Metal4:Metal5 *2}
  set trunk_rule [$block findNonDefaultRule ev_clk_trunk]
}

# Clock nets above the leaves (the trunk and the upper levels of each leaf
# tree) route on Metal4 and Metal5, and the block keeps that range for the
# router.
set_routing_layers -clock Metal4-Metal5

set gates [lmap label $labels {
  if {$label eq "always_on"} continue
  dict get $regions $label gate
}]

lappend gates {*}$gate_clones
# The last cell of each enable moves beside its gate. The long wire from the
# crossbar then lies ahead of that cell, where repair can buffer it, instead
# of on the gate pin, which the dont_touch mark below keeps from repair.
foreach gate $gates {
  set driver [net_driver [[$gate findITerm GATE] getNet]]
  if {$driver eq "NULL"} {
    error "[$gate getName] has no driver on its enable"
  }
  set box [$gate getBBox]
  place_centred [$driver getInst] [expr {[um [$box xMin]] - 4.0}] \
                [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
}

# Each gate's test enable gets a buffer of its own beside the gate, for the
# same reason. In r04 the scan enable reached the east gates over a long wire
# that repair left alone on their dont_touch pins, with a 4.4 ns slew.
set test_master [[ord::get_db] findMaster sg13g2_buf_4]
set test_index  0
foreach gate $gates {
  set pin    [$gate findITerm SCE]
  set source [$pin getNet]
  set name   ev_clk_gate_test_$test_index
  set buffer [odb::dbInst_create $block $test_master ${name}_cell]
  set output [odb::dbNet_create $block $name]
  $pin disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $output
  $pin connect $output
  set box [$gate getBBox]
  place_centred $buffer [expr {[um [$box xMin]] - 10.0}] \
                [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
  incr test_index
}

foreach inst [concat $::trunk_cells $gates [list $mux]] {
  $inst setPlacementStatus FIRM
}
foreach inst [concat $::trunk_cells $gates $held_cells] {
  $inst setDoNotTouch 1
}
set gate_nets [lmap gate $gates {[output_iterm $gate] getNet}]
foreach net [concat [list $root_net] $::trunk_nets $gate_nets] {
  if {$net eq $always_on_net || $net in $::branch_nets} {
    continue
  }
  $net setNonDefaultRule $trunk_rule
  $net setDoNotTouch 1
}

set leaf_nets [lmap driver $gate_drivers {[[$driver findITerm X] getNet] getName}]
lappend leaf_nets [$always_on_net getName]
lappend leaf_nets {*}[lmap net $::branch_nets {$net getName}]
balance_flops [lmap name $leaf_nets {$block findNet $name}] $gate_fanout
lappend leaf_nets [[clock_root_net $block rx_clk] getName]
lappend leaf_nets [[clock_root_net $block reg_clk] getName]

# Liberty's fanout limit of 8 binds the leaf trees as well
set cluster_size [expr {[env_var_exists_and_non_empty CTS_CLUSTER_SIZE] ? $::env(CTS_CLUSTER_SIZE) : 8}]
set buffer_gap   [expr {[env_var_exists_and_non_empty CTS_BUF_DISTANCE] ? $::env(CTS_BUF_DISTANCE) : 100}]
if {$cluster_size > 8} {
  error "CTS_CLUSTER_SIZE $cluster_size exceeds the fanout limit of 8"
}
# Dummy loads are left out. Here they bettered the skew by 3 ps for 638
# cells that switch with the clock.
set cts_args [list -clk_nets [join $leaf_nets " "] \
                   -sink_clustering_enable \
                   -sink_clustering_size $cluster_size \
                   -distance_between_buffers $buffer_gap \
                   -apply_ndr none \
                   -dont_use_dummy_load]
if {[env_var_exists_and_non_empty CTS_CLUSTER_DIAMETER]} {
  lappend cts_args -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
if {[env_var_exists_and_non_empty CTS_BUF_LIST]} {
  lappend cts_args -buf_list $::env(CTS_BUF_LIST)
}
set ::env(CTS_ARGS) $cts_args

puts "ev_clk trunk: [llength $::trunk_cells] buffers, channel gates at depth $depth"
puts "ev_clk trunk: leaf trees on $leaf_nets"
