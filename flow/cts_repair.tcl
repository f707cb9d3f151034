# =============================================================================
# cts_repair.tcl
# SRAM clocks, branch balance, scan delay line and repair
# =============================================================================

source [file join [file dirname [info script]] clock_network.tcl]

proc mean_arrival {sinks} {
  set sum 0.0
  foreach iterm $sinks {
    set arrival [get_property [sta_pin $iterm] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "no clock arrival at [[$iterm getInst] getName]"
    }
    set sum [expr {$sum + $arrival}]
  }
  expr {$sum / [llength $sinks]}
}

proc stage_delay {inst} {
  expr {[get_property [sta_pin [$inst findITerm X]] arrival_max_rise]
        - [get_property [sta_pin [$inst findITerm A]] arrival_max_rise]}
}

# Net on the mux input that scan_clk reaches through the delay line
proc scan_input {mux} {
  foreach pin {A0 A1} {
    set net  [[$mux findITerm $pin] getNet]
    set walk $net
    while {$walk ne "NULL"} {
      set bterm [$walk get1stBTerm]
      if {$bterm ne "NULL"} {
        if {[$bterm getName] eq "scan_clk"} {
          return $net
        }
        break
      }
      set driver [net_driver $walk]
      if {$driver eq "NULL" || [clock_cell_class [$driver getInst]] ne "buffer"} {
        break
      }
      set walk [[[$driver getInst] findITerm A] getNet]
    }
  }
  error "scan_clk does not reach [$mux getName]"
}

# The balances below weigh clock wires at Metal5 values, as the trunk's own
# balance did, and the flow's values are restored afterwards.
set block   [ord::get_db_block]
set regions [ev_clk_regions $block]
set_wire_rc -clock -layer Metal5

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The tree builder clocks the SRAMs from short trees of their own, which
# arrive a whole leaf tree ahead of the flops. Each SRAM clock pin moves
# behind an sg13g2_buf_2 of its own on the input net of the nearest last
# stage of its region instead (a register-level gate or a balance buffer).
# That stage takes about 0.15 ns against the last stage's 0.2 to 0.25 ns at
# the slow corner, so the SRAM stays a little early for the read path without
# padding. On the last stage's input net itself it arrived a whole last stage
# early and set the skew (placement estimate on release 1.2's netlist). The
# emptied macro tree is removed.
set moved   0
set removed 0
set sram_stage [[ord::get_db] findMaster sg13g2_buf_2]
dict for {label region} $regions {
  set last_stages [dict create]
  set macro_pins  {}
  foreach iterm [dict get $region sinks] {
    if {[is_macro_sink $iterm]} {
      lappend macro_pins $iterm
      continue
    }
    if {[is_gate_clock $iterm]} {
      dict set last_stages [[$iterm getInst] getName] $iterm
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL" && [clock_cell_class [$driver getInst]] eq "buffer"} {
      dict set last_stages [[$driver getInst] getName] [[$driver getInst] findITerm A]
    }
  }
  foreach iterm $macro_pins {
    lassign [$iterm getAvgXY] -> pin_x pin_y
    set nearest ""
    dict for {name input} $last_stages {
      # Liberty's fanout limit of 8 binds the net that the pin joins. In r05
      # three such nets reached 9.
      if {[llength [net_loads [$input getNet]]] >= 8} {
        continue
      }
      lassign [[$input getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest          $input
        set nearest_distance $distance
      }
    }
    if {$nearest eq ""} {
      puts "SRAM clock pins: $label has no last stage with room, [[$iterm getInst] getName] left as built"
      continue
    }
    set net    [$iterm getNet]
    set name   [[$iterm getInst] getName]_[[$iterm getMTerm] getName]_stage
    set buffer [odb::dbInst_create $block $sram_stage ${name}_cell]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [$nearest getNet]
    [$buffer findITerm X] connect $output
    $iterm disconnect
    $iterm connect $output
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    incr moved

    # Buffers left without loads, up to the first one that still drives some
    while {[llength [net_loads $net]] == 0} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || [clock_cell_class [$driver getInst]] ne "buffer"
          || [[$driver getInst] isDoNotTouch]} {
        break
      }
      set inst  [$driver getInst]
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $input
    }
  }
}
puts "SRAM clock pins: $moved moved behind a stage of their own, $removed macro tree buffers removed"

# -----------------------------------------------------------------------------
# Fanout of the tree builder's roots
# -----------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds clock buffers too. In r05 the tree
# builder's roots of the rx_clk and reg_clk trees and of one lookup branch
# drove 32, 32 and 16 buffers. Such a root's loads are split into groups of
# at most 8 by halving the longer side of their box, and each group gets a
# buffer of the root's type at its centre. Every path below the root gains
# the same one stage, so the skew below it is unchanged.
proc load_groups {loads} {
  if {[llength $loads] <= 8} {
    return [list $loads]
  }
  set xs [lmap iterm $loads {lindex [$iterm getAvgXY] 1}]
  set ys [lmap iterm $loads {lindex [$iterm getAvgXY] 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$span_x >= $span_y ? 1 : 2}]
  set keyed  [lmap iterm $loads {list [lindex [$iterm getAvgXY] $axis] $iterm}]
  set sorted [lmap pair [lsort -real -index 0 $keyed] {lindex $pair 1}]
  # Halves in multiples of 8, so that no group is left small
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set half   [expr {8 * ($groups / 2)}]
  concat [load_groups [lrange $sorted 0 [expr {$half - 1}]]] \
         [load_groups [lrange $sorted $half end]]
}

# First cell above a clock net that is not a buffer: the gate, mux or port
# that the net's sinks share
proc clock_head {net} {
  while 1 {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return "port:[[$net get1stBTerm] getName]"
    }
    if {[clock_cell_class [$driver getInst]] ne "buffer"} {
      return [[$driver getInst] getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc is_leaf_net {net} {
  foreach iterm [net_loads $net] {
    if {[clock_cell_class [$iterm getInst]] eq "buffer"} {
      return 0
    }
  }
  return 1
}

# A leaf net over the limit hands its farthest sinks to the nearest leaf net
# below the same gate that has room, so that no sink gains a stage.
set leaf_room {}
foreach inst [$block getInsts] {
  if {[clock_cell_class $inst] eq "buffer" && [string match clkbuf_* [$inst getName]]} {
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [is_leaf_net $net] && [llength [net_loads $net]] < 8} {
      lappend leaf_room $inst
    }
  }
}
set handed 0
foreach inst [$block getInsts] {
  if {[clock_cell_class $inst] ne "buffer" || ![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || ![is_leaf_net $net] || [llength [net_loads $net]] <= 8} {
    continue
  }
  set head [clock_head $net]
  lassign [$inst getLocation] bx by
  set keyed [lmap iterm [net_loads $net] {
    lassign [$iterm getAvgXY] -> x y
    list [expr {abs($x - $bx) + abs($y - $by)}] $iterm
  }]
  set far [lmap pair [lsort -real -decreasing -index 0 $keyed] {lindex $pair 1}]
  foreach iterm [lrange $far 0 [expr {[llength $far] - 9}]] {
    lassign [$iterm getAvgXY] -> x y
    set best ""
    foreach other $leaf_room {
      set other_net [[$other findITerm X] getNet]
      if {[llength [net_loads $other_net]] >= 8 || [clock_head $other_net] ne $head} {
        continue
      }
      lassign [$other getLocation] ox oy
      set distance [expr {abs($x - $ox) + abs($y - $oy)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      puts "clock fanout: no leaf with room below $head for [[$iterm getInst] getName]"
      continue
    }
    $iterm disconnect
    $iterm connect [[$best findITerm X] getNet]
    incr handed
  }
}
puts "clock fanout: $handed sinks handed to a neighbouring leaf"

set split 0
foreach inst [$block getInsts] {
  if {[clock_cell_class $inst] ne "buffer" || [$inst isDoNotTouch]
      || ![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set net   [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [is_leaf_net $net]} {
    continue
  }
  set loads [net_loads $net]
  if {[llength $loads] <= 8} {
    continue
  }
  set index 0
  foreach group [load_groups $loads] {
    set name   [$inst getName]_split_$index
    set buffer [odb::dbInst_create $block [$inst getMaster] ${name}_cell]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lassign [$iterm getAvgXY] -> x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "clock fanout: [$inst getName] drove [llength $loads], now $index buffers"
  incr split
}
puts "clock fanout: $split tree roots split"

# -----------------------------------------------------------------------------
# Always-on branch
# -----------------------------------------------------------------------------

# The leaf trees below the gates and below the always-on root differ in
# depth, so the always-on branch gets further stages until its sinks' mean
# arrival meets the channels'. Arrivals are those of the flop and SRAM clock
# pins, behind the register-level gates.
# The flow leaves the scan controls free, and their input delays would
# otherwise reach the clock pins as data through the muxes and gates.
set_propagated_clock [get_clocks ev_clk]
set_case_analysis 0 [get_ports {scan_mode scan_en}]

set always_on_root  [$block findInst ev_clk_always_on_cell]
if {$always_on_root eq "NULL"} {
  error "the always-on branch has no root buffer; cts_trunk.tcl must run first"
}
set always_on_sinks [dict get $regions always_on endpoints]
set channel_labels  [lsearch -all -inline [dict keys $regions] channel*]
set stage_probe     [[net_driver [[[dict get $regions channel0 gate] findITerm CLK] getNet]] getInst]
set buffer_master   [$always_on_root getMaster]

for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set channel_sum 0.0
  foreach label $channel_labels {
    set channel_sum [expr {$channel_sum + [mean_arrival [dict get $regions $label endpoints]]}]
  }
  set channel_mean [expr {$channel_sum / [llength $channel_labels]}]
  set always_on_mean [mean_arrival $always_on_sinks]
  set stage [stage_delay $stage_probe]
  set count [expr {int(round(($channel_mean - $always_on_mean) / $stage))}]
  puts [format "always-on branch: round %d, channel sinks %.3f ns, always-on sinks %.3f ns, stage %.3f ns" \
          $round $channel_mean $always_on_mean $stage]
  if {$count <= 0 || $round == 3} {
    break
  }
  set net [[$always_on_root findITerm A] getNet]
  for {set i 1} {$i <= $count} {incr i} {
    set inst [insert_stage $net $buffer_master ev_clk_trunk_always_on_pad_b${round}_$i]
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
}

# -----------------------------------------------------------------------------
# Lookup branch
# -----------------------------------------------------------------------------

# The lookup gate drives more buffers than a channel gate and clocks the
# largest tree, so its sinks may arrive after the channels' although the
# gates are balanced. Padding stages come off its trunk branch while its
# gate stays within 0.18 ns of the channel gates on the estimate with the
# delay of the long spans that it leaves out (cts_trunk.tcl), against the
# gate spread limit of 0.2 ns. The routed gate arrives later than that
# estimate: in r13 the estimate read -0.061 ns and the routed gate +0.030 ns,
# and with the limit at 0.10 ns no stage came off, so that the lookup's
# sinks arrived 0.2 ns after the channels' (mean 2.752 against 2.418 to
# 2.560 ns at the slow corner) and held the latest sink of the skew. Earlier,
# judged on the estimate without the span term at 0.15 ns, two stages came
# off and left the gate 0.26 ns early as routed; one stage is about 0.13 ns
# as routed.
set lookup_clock  [[dict get $regions lookup gate] findITerm CLK]
set channel_clock [[dict get $regions channel0 gate] findITerm CLK]
set channel_sinks {}
foreach label $channel_labels {
  lappend channel_sinks {*}[dict get $regions $label endpoints]
}
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set channel_mean [mean_arrival $channel_sinks]
  set lookup_mean  [mean_arrival [dict get $regions lookup endpoints]]
  set stage        [stage_delay $stage_probe]
  set span_delay   [expr {$::span_delay * ([long_spans $channel_clock] - [long_spans $lookup_clock])}]
  set gate_offset  [expr {[mean_arrival [list $lookup_clock]] - [mean_arrival [list $channel_clock]] - $span_delay}]
  puts [format "lookup branch: round %d, channel sinks %.3f ns, lookup sinks %.3f ns, gate %+.3f ns with %.3f ns of spans" \
          $round $channel_mean $lookup_mean $gate_offset $span_delay]
  set pad [[net_driver [$lookup_clock getNet]] getInst]
  if {$lookup_mean - $channel_mean < 0.6 * $stage || $gate_offset - $stage < -0.18
      || ![string match ev_clk_trunk_lookup_pad_* [$pad getName]] || $round == 3} {
    break
  }
  remove_stage $pad
}

# -----------------------------------------------------------------------------
# Branches below a gate
# -----------------------------------------------------------------------------

# A group of sinks far from its gate gets a branch of buffers one branch
# pitch apart (cts_trunk.tcl), and so arrives a stage or two after the group
# beside the gate. In r13 the lookup's crossbar registers beside channels 4
# to 7 (144 sinks, a 2,000 um branch of three buffers) arrived 0.19 ns after
# the rest of the lookup's sinks and were the latest of the whole tree. A
# branch whose sinks' mean arrival lies more than 0.6 of a stage after that
# of the sinks beside its gate loses an inner buffer, so that its first
# buffer drives the longer wire, and with two left, the one at the group,
# so that the first drives the group's tree. In r15, with the inner buffer
# alone removed, the estimate still read the group 0.097 ns late and the
# routed layout 0.15 ns (2.82 against 2.66 ns), the latest sinks of the
# tree again.
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [net_loads $net] {
    if {[clock_cell_class [$iterm getInst]] eq "buffer"} {
      lappend sinks {*}[branch_sinks [[output_iterm [$iterm getInst]] getNet]]
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set removed_inner 0
dict for {label region} $regions {
  if {$label eq "always_on"} {
    continue
  }
  set branches {}
  set loads    {}
  foreach gate [dict get $region gates] {
    lappend loads {*}[net_loads [[output_iterm $gate] getNet]]
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    if {[regexp "^ev_clk_branch_${label}_(\\d+)_0_cell\$" [$inst getName]]} {
      lappend branches $inst
    }
  }
  if {[llength $branches] == 0} {
    continue
  }
  for {set round 1} {$round <= 2} {incr round} {
    estimate_parasitics -placement
    set branch_set [dict create]
    foreach first $branches {
      foreach iterm [branch_sinks [[output_iterm $first] getNet]] {
        dict set branch_set [[$iterm getInst] getName] 1
      }
    }
    set near [lmap iterm [dict get $region sinks] {
      expr {[dict exists $branch_set [[$iterm getInst] getName]] ? [continue] : $iterm}
    }]
    set near_mean [mean_arrival $near]
    set stage     [stage_delay $stage_probe]
    set changed 0
    foreach first $branches {
      set sinks [branch_sinks [[output_iterm $first] getNet]]
      set late  [expr {[mean_arrival $sinks] - $near_mean}]
      # The buffers of the branch in order, the first beside the gate
      set chain [list $first]
      while 1 {
        set loads [net_loads [[output_iterm [lindex $chain end]] getNet]]
        set next  ""
        foreach iterm $loads {
          if {[string match ev_clk_branch_* [[$iterm getInst] getName]]} {
            set next [$iterm getInst]
          }
        }
        if {$next eq ""} {
          break
        }
        lappend chain $next
      }
      puts [format "branch balance: round %d, %s, %d sinks, %d buffers, %+.3f ns from the sinks beside the gate" \
              $round [$first getName] [llength $sinks] [llength $chain] $late]
      if {$late > 0.6 * $stage && [llength $chain] >= 2} {
        remove_stage [lindex $chain [expr {[llength $chain] >= 3 ? 1 : "end"}]]
        incr removed_inner
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
  }
}
puts "branch balance: $removed_inner inner branch buffers removed"

unset_case_analysis [get_ports {scan_mode scan_en}]

# -----------------------------------------------------------------------------
# Scan clock delay line
# -----------------------------------------------------------------------------

# The rx_clk and reg_clk trees take scan_clk through the delay line, so that
# their port registers shift near the ev_clk mean. A probe clock on scan_clk,
# with the muxes on their test inputs, measures all three trees. The
# functional SDC's input delay on scan_clk shows on all three alike, so only
# their differences are used.
set ev_sinks  [clock_sinks [clock_root_net $block ev_clk] 1]
set line_nets [dict create]
foreach port {rx_clk reg_clk} {
  dict lappend line_nets [[scan_input [clock_mux $block $port]] getName] $port
}

create_clock -name scan_clk_probe -period 40.0 [get_ports scan_clk]
set_propagated_clock [get_clocks scan_clk_probe]
set_case_analysis 1 [get_ports {scan_mode scan_en}]

set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set added 0
for {set round 1} {$round <= 5} {incr round} {
  estimate_parasitics -placement
  set ev_mean [mean_arrival $ev_sinks]
  set changed 0
  dict for {net_name ports} $line_nets {
    set net    [$block findNet $net_name]
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
      error "no delay line ahead of the $ports muxes"
    }
    set stage [stage_delay [$driver getInst]]
    set means [lmap port $ports {mean_arrival [clock_sinks [clock_root_net $block $port]]}]
    set count [expr {int(round(($ev_mean - [tcl::mathfunc::max {*}$means]) / $stage))}]
    puts [format "scan_clk delay line: round %d, ev_clk trees %.3f ns, %s trees %s ns, stage %.3f ns" \
            $round $ev_mean [join $ports " and "] [join [lmap mean $means {format %.3f $mean}] " and "] $stage]
    if {$count == 0 || $round == 5} {
      continue
    }
    set changed 1

    # Stages are added or taken at the end of the line nearest the muxes
    for {set i 0} {$i < $count} {incr i} {
      set inst [insert_stage $net $delay_master scan_clk_delay_extra_[incr added]]
      set net  [[$inst findITerm X] getNet]
    }
    for {set i 0} {$i < -$count} {incr i} {
      set driver [net_driver $net]
      if {$driver eq "NULL" || ![string match sg13g2_dlygate* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set net [remove_stage [$driver getInst]]
    }
    dict unset line_nets $net_name
    dict set line_nets [$net getName] $ports
  }
  if {!$changed} {
    break
  }
}

delete_clock [get_clocks scan_clk_probe]
unset_case_analysis [get_ports {scan_mode scan_en}]
if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# -----------------------------------------------------------------------------
# Constraints with the tree built
# -----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the port registers, which
# the SDC reads once the tree exists.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

# The trunk step moved each gate's enable logic beside its gate, which left
# long nets on the reset and scan enable that placement's repair did not
# see (r05: 3.6 ns slew at the east gates). They are repaired here, with the
# margins of the flow's settings.
repair_design_helper
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# Cells added by the trunk, the leaf trees and repair join the supply nets
source [file join [file dirname [info script]] supply_connect.tcl]

# -----------------------------------------------------------------------------
# Slack after repair
# -----------------------------------------------------------------------------

# The flow's own stage report runs ahead of this hook, so it shows the slack
# from before the repair.
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
