# ==============================================================================
# eco.tcl
# Repair on the routed database with extracted parasitics
# ==============================================================================
#
# Global route reads some long nets well short of their detailed routes: in
# r07 the lookup's action-word nets read 0.18 pF at global route and 0.26 pF
# extracted, and setup went from +0.061 ns to -0.576 ns. This stage repairs
# on the routed layout with its own extraction, in one session for a mode:
#
#   ECO_MODE  func: design repair, setup and hold, and a buffer at each input
#             port that meets logic directly; shift: hold only
#   ECO_SDC   that mode's constraints
#   ECO_IN    routed database read, ECO_OUT database written
#
# The extraction (extract.tcl) uses the kit's OpenRCX rules and per-cut via
# resistance, at nominal, and the slow and fast corners read it with
# capacitance times 1.12 and 0.88 (the kit's rules are nominal only).
# Unchanged cells are locked while new and resized ones are legalized. The
# wires of every net whose pins changed or whose cells moved are destroyed
# and routed again between global_route -start_incremental and
# -end_incremental, and the detailed router then completes those nets and
# keeps the rest.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_IN)

set mode $::env(ECO_MODE)
if {$mode ni {func shift}} {
  error "ECO_MODE must be func or shift, not $mode"
}
set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set stem  [file rootname $::env(ECO_OUT)]_$mode
set ::eco_dir [file dirname [file normalize [info script]]]

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# Extraction runs in a session of its own, which writes only the SPEF files.
# It reorders the wires of the database that it reads, and the detailed
# router later stopped on them (DRT-1010, non-orthogonal wires at the SRAM
# and port pins).
if {[env_var_exists_and_non_empty ECO_EXTRACT]} {
  source $::eco_dir/extract.tcl
  extract_nominal_spef $stem.spef
  foreach corner {slow fast} {
    write_corner_spef $stem.spef $corner ${stem}_$corner.spef
  }
  exit
}

# Hold is mended at the endpoints alone. The resizer's own hold repair
# times the nets that it makes on wire-load models, and in r13 it put a
# 1 ns delay cell on the sequencer-time bus ahead of a buffer that fed the
# channels' setup paths (-0.854 ns at sign-off). Here each endpoint pin
# under the margin gets a delay cell of its own right in front of it, the
# smallest of the list that lifts its hold slack over the margin, and only
# while the pin's setup slack stays above a floor that allows for the wire
# the session does not see.
# Hold under a margin of 0.01 ns is mended. Every change here makes the
# detailed router route again, and it also rewrites clock nets of the trunk
# near the change: in r15's trial 6 clock nets, one of them moved by 0.2 ns,
# and in r17, for two hold cells at +0.015 and +0.017 ns under a margin of
# 0.02 ns, 5 clock nets, three of which it left in two pieces each (sign-off
# LVS: 3 opens) while reporting no violation; such nets are now found and
# routed again at the end of the stage. With no margin, in run r33, the
# session read the rx reset synchronizer's first stage in shift mode above
# zero and left it, and sign-off read -0.000173 ns at the fast corner on the
# routed layout (see also where the constraints are read).
set eco_hold_margin 0.01
set eco_setup_floor 0.30
set hold_masters {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc pin_slack {pin which} {
  set slack [get_property $pin $which]
  if {![string is double -strict $slack]} {
    return 1e9
  }
  return $slack
}

proc endpoint_hold_repair {margin setup_floor} {
  set block [ord::get_db_block]
  set ends  [dict create]
  foreach path [sta::find_timing_paths -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    dict set ends [get_full_name $pin] $pin
  }
  set fixed    0
  set left     {}
  set index    0
  dict for {name pin} $ends {
    set hold  [pin_slack $pin slack_min]
    set setup [pin_slack $pin slack_max]
    if {[$pin is_top_level_port]} {
      lappend left "$name (port, hold [format %.3f $hold])"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set net   [$iterm getNet]
    lassign [$iterm getAvgXY] -> x y
    set cell_name eco_hold_[incr index]
    set net_name  eco_hold_[set index]_net
    set chosen ""
    foreach master $::hold_masters {
      if {$chosen eq ""} {
        if {[$net isDoNotTouch] || [[$iterm getInst] isDoNotTouch] || [catch {
          insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name $cell_name -net_name $net_name
        } message]} {
          set inst ""
          break
        }
        # The new cell is the driver of the pin's net now, whatever name the
        # resizer gave it
        set inst ""
        foreach other [[$iterm getNet] getITerms] {
          if {[$other getIoType] eq "OUTPUT"} {
            set inst [$other getInst]
          }
        }
        if {$inst eq "" || [[$inst getMaster] getName] ne $master} {
          error "eco hold: no $master in front of $name after insert_buffer"
        }
      } else {
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
      set new_hold  [pin_slack $pin slack_min]
      set new_setup [pin_slack $pin slack_max]
      if {$new_setup < $setup_floor} {
        break
      }
      set chosen $master
      if {$new_hold >= $margin} {
        break
      }
    }
    if {$inst eq ""} {
      lappend left "$name (held or not buffered, hold [format %.3f $hold])"
      continue
    }
    if {$chosen eq ""} {
      # Even the smallest cell takes setup under the floor: the cell goes
      set output [[$inst findITerm X] getNet]
      foreach load [$output getITerms] {
        if {[$load getInst] ne $inst} {
          $load disconnect
          $load connect $net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      lappend left "$name (hold [format %.3f $hold], setup [format %.3f $setup])"
      continue
    }
    if {[[$inst getMaster] getName] ne $chosen} {
      $inst swapMaster [[ord::get_db] findMaster $chosen]
    }
    puts [format "eco hold: %s %s, hold %.3f -> %.3f ns, setup %.3f -> %.3f ns" $name $chosen \
            $hold [pin_slack $pin slack_min] $setup [pin_slack $pin slack_max]]
    incr fixed
  }
  puts "eco hold: [dict size $ends] endpoints under [format %.3f $margin] ns, $fixed given a delay cell, [llength $left] left"
  foreach entry $left {
    puts "eco hold: left $entry"
  }
}

# Pins over a slew, capacitance or fanout limit as the checker reports them,
# where a driver counts as over its fanout limit only if it is so without
# its antenna diodes, as sign-off counts fanout
proc electrical_violations {report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set handle [open $report]
  set lines [split [read $handle] \n]
  close $handle
  set count   0
  set section ""
  foreach line $lines {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> which]} {
      set section $which
      continue
    }
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {$section ne "fanout"} {
      incr count
      continue
    }
    if {![regexp {^(\S+)\s+(\d+)\s+(\d+)\s} $line -> name limit fanout]} {
      error "eco: unparsed fanout line: $line"
    }
    set net    [[sta::sta_to_db_pin [get_pins $name]] getNet]
    set diodes 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
        incr diodes
      }
    }
    if {$fanout - $diodes > $limit} {
      puts "eco: $name drives [expr {$fanout - $diodes}] loads besides its diodes, limit $limit"
      incr count
    } else {
      puts "eco: $name over its fanout limit only with its $diodes diodes"
    }
  }
  return $count
}

proc report_state {label} {
  puts "eco $label:"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

# Every net takes its extracted values; the resizer estimates those that it
# changes. (An estimate from placement ahead of the SPEF stops it with
# EST-0104.)
foreach corner {slow fast} {
  read_spef -corner $corner ${stem}_$corner.spef
}

# The constraints are read once the parasitics are. They time each port
# against the clock pin nearest the mean arrival, which at_mean_arrival
# picks when the SDC is read: read ahead of the parasitics it picked that
# pin from arrivals without wire, and in run r34 the shift session read the
# path from rx_rst_n to the rx reset synchronizer +0.026 ns at the fast
# corner, where sign-off reads -0.000173 ns; read after them, +0.001 ns.
read_sdc $::env(ECO_SDC)
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
  source $::env(PLATFORM_DIR)/derate.tcl
}
set_propagated_clock [all_clocks]
report_state "$mode, routed, before repair"
if {$mode eq "func"} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# -----------------------------------------------------------------------------
# Snapshot
# -----------------------------------------------------------------------------

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

remove_fillers
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] global_route.tcl]
global_route -start_incremental

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

if {$mode eq "func"} {
  # The route stage buffers every bare input port; one left bare here gets
  # its buffer now.
  source [file join [file dirname [info script]] port_buffers.tcl]
  buffer_bare_ports eco_port

  # The detailed router's antenna repair hangs diodes on long nets, and the
  # resizer counts them against the fanout limit (r13: a drive-2 buffer with
  # six diodes and six gates), where sign-off leaves antenna diodes aside.
  # The resizer has no parasitics of its own here (EST-0027: wire-load
  # models) and sees no wire on the nets that it makes: in r13 it split such
  # a net with a drive-1 buffer that then drove 0.296 pF as extracted, on
  # the sequencer-time bus (-0.854 ns at sign-off), and in a trial on r13's
  # layout with the weak buffers barred it took a 1 ns delay cell as the
  # buffer (-1.199 ns). Design repair therefore runs only when a pin is over
  # a slew or capacitance limit, or over the fanout limit without counting
  # diodes, and then with the strong buffers alone.
  set electrical [electrical_violations $stem.electrical.rpt]
  puts "eco: $electrical pins over a slew, capacitance or diode-free fanout limit"
  set weak_buffers [get_lib_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate*}]
  set_dont_use $weak_buffers
  if {$electrical > 0} {
    repair_design_helper
  }
  # Setup is repaired by sizing and pin swaps only, which leave every wire
  # as extracted: a buffer's new nets would be timed without wire.
  # Only negative slack is repaired, for the reasons given at the hold
  # margin.
  repair_timing -setup -setup_margin 0.0 -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
  unset_dont_use $weak_buffers
}
endpoint_hold_repair $eco_hold_margin $eco_setup_floor

# Tied SRAM inputs that the route joins to each other below their diodes
# get ties of their own (macro_ties.tcl)
source $::eco_dir/macro_ties.tcl
split_macro_ties [macro_pin_listing $stem joins_before]

# A net split at an SRAM pin or at an SRAM output's gate gets its diode again
source $::eco_dir/macro_diodes.tcl
add_macro_diodes eco_diode 0

# -----------------------------------------------------------------------------
# Legalization of what changed
# -----------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed, or whose cells moved or changed
set touched_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name]
      ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    dict set touched_insts $name 1
  }
}
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name  [$net getName]
  set dirty [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$dirty} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touched_insts [[$iterm getInst] getName]]} {
        set dirty 1
        break
      }
    }
  }
  if {$dirty && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [dict size $touched_insts] cells new, resized or moved; wires of $destroyed nets destroyed"

source [file join [file dirname [info script]] supply_connect.tcl]
report_state "$mode, after repair, changed nets estimated"

# With nothing changed the routed layout is written back as it was, fill
# again, and the detailed router does not run at all.
if {[dict size $touched_insts] == 0 && $destroyed == 0} {
  puts "eco: $mode, nothing to repair, no routing"
  filler_placement $::env(FILL_CELLS)
  check_placement
  source [file join [file dirname [info script]] supply_connect.tcl]
  write_db $::env(ECO_OUT)
  exit
}

# -----------------------------------------------------------------------------
# Routing of the changed nets
# -----------------------------------------------------------------------------

# Wire data count of each clock net, which changes when the router rewrites it
proc clock_wire_counts {block} {
  set counts [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
      dict set counts [$net getName] [[$net getWire] count]
    }
  }
  return $counts
}

# The detailed router also rewrites clock nets of the trunk near a change,
# and in run r31's shift session it broke two of them and stopped with its
# own connectivity error (DRT-0206: ev_clk_trunk_tree_west_2 and
# ev_clk_branch_channel6_1_2). The clock nets that it rewrote are then
# routed again from their pins, once, and a second error stops the stage.
proc route_changed_nets {block route_args} {
  set before [clock_wire_counts $block]
  if {![catch {detailed_route {*}$route_args} message]} {
    return
  }
  puts "eco: the detailed router stopped: $message"
  set rewritten {}
  dict for {name count} $before {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" || [[$net getWire] count] != $count} {
      lappend rewritten $net
    }
  }
  puts "eco: [llength $rewritten] clock nets rewritten, routed again: [lmap net $rewritten {$net getName}]"
  global_route -start_incremental
  foreach net $rewritten {
    if {[$net getWire] ne "NULL"} {
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      odb::dbWire_destroy [$net getWire]
      $net setDoNotTouch $held
    }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
}

global_route -end_incremental -congestion_report_file $stem.congestion.rpt
set route_args [list -output_drc $stem.drc.rpt -verbose 1]
foreach {variable option} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                           VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                           DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[env_var_exists_and_non_empty $variable]} {
    lappend route_args $option $::env($variable)
  }
}
route_changed_nets $block $route_args

# The router may take a clock net of the trunk on a new path near a changed
# net, and the antenna repair then stops on its dont_touch mark (ODB-0373).
# The marks are lifted for the repair alone.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets $net
  }
}
set round 1
while {[check_antennas] && $round <= 3} {
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
  repair_antennas
  foreach net $held_nets {
    $net setDoNotTouch 1
  }
  route_changed_nets $block $route_args
  incr round
}
check_antennas -report_file $stem.antennas.log

proc open_nets {block} {
  set open {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend open $net
    }
  }
  return $open
}

# The router rewrites some clock nets of the trunk near a change, and in
# r13's shift session it left one branch net of the trunk without a wire
# while reporting no violation. Such a net is handed to global route again
# by reconnecting one of its pins, and routed once more.
set round 1
while {![design_is_routed] && $round <= 2} {
  set open [open_nets $block]
  puts "eco: [llength $open] nets without wires, round $round: [lmap net $open {$net getName}]"
  global_route -start_incremental
  foreach net $open {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set iterm [lindex [$net getITerms] end]
    set inst  [$iterm getInst]
    set fixed [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $fixed
    $net setDoNotTouch $held
  }
  global_route -end_incremental
  route_changed_nets $block $route_args
  incr round
}
if {![design_is_routed]} {
  set open [open_nets $block]
  error "eco: [llength $open] nets without wires: [lrange [lmap net $open {$net getName}] 0 19]"
}

# The router can also leave a trunk net that it rewrote in two pieces, with
# a patch under the minimum area at the break, and report no violation: in
# run r26, ev_clk_branch_channel3_1_1 and ev_clk_branch_always_on_3_0 on
# Metal4, which sign-off then found open. The router's own check of the
# whole layout finds such nets, whose wires are destroyed and routed again
# once.
proc checked_nets {report} {
  set names {}
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.+)$} $source -> name]} {
          lappend names $name
        }
      }
    }
  }
  close $handle
  lsort -unique $names
}

# A net whose violations stay after one more routing is left to the
# sign-off checks: in a trial on run r26's layout two Metal2 spacing
# violations came back in place, where sign-off's routing check had found
# none.
for {set round 1} {$round <= 2} {incr round} {
  drt::check_drc -output_file $stem.check_$round.rpt
  set names [checked_nets $stem.check_$round.rpt]
  puts "eco: router check, round $round: [llength $names] nets with violations: [lrange $names 0 19]"
  if {[llength $names] == 0} {
    break
  }
  if {$round == 2} {
    puts "eco: [llength $names] nets keep their violations after routing again, left to sign-off"
    break
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    odb::dbWire_destroy [$net getWire]
    $net setDoNotTouch $held
  }
  global_route -end_incremental
  route_changed_nets $block $route_args
}

# Neither the router's report nor its own check finds every break: in run
# r31's func session three clock nets of the trunk came out in two pieces
# with no violation and no DRT-0206, and the shift session then stopped on
# two of them. The layout as it stands is written, and flow/open_nets.py
# joins each net's wire and pin shapes; the wires of a net whose pins lie in
# more than one piece are destroyed and routed again, twice at most, and a
# net still open then stops the stage.
proc open_nets_written {stem round} {
  set database $stem.connectivity.odb
  write_db $database
  set listing $stem.open_$round.txt
  set output [exec openroad -python -no_init -exit [file join $::eco_dir open_nets.py] \
                $database $listing 2>@1]
  file delete $database
  puts $output
  if {![regexp {open_nets: (\d+) nets checked, (\d+) open\s*$} $output -> checked count]} {
    error "eco: no summary line from open_nets.py"
  }
  set names {}
  set handle [open $listing]
  while {[gets $handle line] >= 0} {
    lappend names [lindex $line 0]
  }
  close $handle
  if {[llength $names] != $count} {
    error "eco: open_nets.py counted $count open nets and listed [llength $names]"
  }
  puts "eco: connectivity, round $round: $checked nets checked, $count open"
  return $names
}

for {set round 1} {1} {incr round} {
  set names [open_nets_written $stem $round]
  if {[llength $names] == 0} {
    break
  }
  if {$round > 2} {
    error "eco: [llength $names] nets still open after routing them again twice: [lrange $names 0 19]"
  }
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: open net $name not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      set held [$net isDoNotTouch]
      $net setDoNotTouch 0
      odb::dbWire_destroy [$net getWire]
      $net setDoNotTouch $held
    }
  }
  global_route -end_incremental
  route_changed_nets $block $route_args
}

# SRAM inputs that the final route joins to other gates below any diode,
# with an estimated ratio of half the limit or more, are listed; the next
# session splits those on tie nets, and make antenna judges the last
set lines [macro_pin_listing $stem joins_after]
puts "eco: after routing, [llength $lines] SRAM inputs listed on\
      [llength [lsort -unique [lmap line $lines {lindex $line 0}]]] nets"

filler_placement $::env(FILL_CELLS)
check_placement
source [file join [file dirname [info script]] supply_connect.tcl]
write_db $::env(ECO_OUT)
