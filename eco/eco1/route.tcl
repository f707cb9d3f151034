# ==============================================================================
# route.tcl
# Patch nets routed with every other wire held
# ==============================================================================

# The detailed router rips up and reroutes neighbouring nets, the trunk's
# clock nets among them, even with their wires FIXED or dont_touch. In this
# scratch session from the DEF every other net is made special, with its
# shapes as special wires, so that the router can only route around them.
# The routes of the patch's nets are written out and put into the database
# by splice.tcl.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO1_PLACED_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

set routed [dict create]
set handle [open $::env(ECO1_NETS)]
foreach name [split [string trim [read $handle]] \n] {
  dict set routed $name 1
}
close $handle

# ------------------------------------------------------------------------------
# Released nets whose pins changed
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] encode.tcl]

# The wire path iterator leaves out the patches that the router added for
# minimum area (DEF RECT), so they are read from the DEF apart. Without them
# the router came within spacing of 15 patches of held nets (sign-off
# routing check of run r21).
set patches [dict create]
set handle [open $::env(ECO1_PATCHES)]
foreach line [split [string trim [read $handle]] \n] {
  lassign [split $line \t] name layer x0 y0 x1 y1
  dict lappend patches $name [list $layer $x0 $y0 $x1 $y1]
}
close $handle

# A net's wire, as special wiring of the net, with its patches
proc hold_wire {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  set count 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr count
    }
  }
  if {[dict exists $::patches [$net getName]]} {
    foreach patch [dict get $::patches [$net getName]] {
      lassign $patch layer x0 y0 x1 y1
      odb::dbSBox_create $swire [$::tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
      incr count
    }
  }
  odb::dbWire_destroy $wire
  return $count
}

# branch.py trimmed their released wires to the kept pins. A net that only
# lost pins is held with its trimmed wire as special wiring. A net with added
# pins is held without wires, and its added pins move to a net of their own
# in this session, the branch. The branch's port carries every shape of the
# trimmed wire, so that the router can join the added pins to any of it,
# keeps other nets at their spacing from it, and sees no fault where the
# branch touches it. Two earlier trials failed: the router does not see the
# special wiring of a net that it routes (new nets were routed across it),
# and with the trimmed wire as the special wiring of the released net, each
# branch met it as another net's shape (65 shorts and spacing faults at the
# joins). The global router skips a net with special wiring and places a
# port by one shape, so it sees only the anchor piece next to the added
# pins; the rest of the shapes are added after it. splice.tcl puts the
# trimmed wire and the branch's route on the released net.
proc rects_of {wiring} {
  regexp -all -inline {(\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $wiring
}

set branch [dict create]
set anchors [dict create]
set handle [open $::env(ECO1_BRANCH)]
foreach line [split [string trim [read $handle]] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  lassign $fields name kind
  switch $kind {
    wiring { dict set branch $name [lindex $fields 2] }
    anchor { dict set anchors $name [lrange $fields 2 end] }
    default { error "route: unparsed branch line: $line" }
  }
}
close $handle
set kept [dict create]
set handle [open $::env(ECO1_BRANCH_PINS)]
foreach line [split [string trim [read $handle]] \n] {
  lassign [split $line \t] name kind pin
  if {$kind eq "kept"} {
    dict set kept $name $pin 1
  }
}
close $handle

set anchor_count 0
set branch_ports [dict create]
set branch_map [open $::env(ECO1_BRANCH_NETS) w]
dict for {name wiring} $branch {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![dict exists $routed $name]} {
    error "route: branch net $name is not among the nets to route"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set patches $name {}
  foreach {- layer x y x0 y0 x1 y1} [rects_of $wiring] {
    dict lappend patches $name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  dict unset routed $name
  if {![dict exists $anchors $name]} {
    encode $net $wiring
    hold_wire $net
    $net setSpecial
    continue
  }
  $net setSpecial
  set branch_net [odb::dbNet_create $block eco1_branch_[incr anchor_count]]
  $branch_net setSigType SIGNAL
  foreach iterm [$net getITerms] {
    set pin [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
    if {![dict exists $kept $name $pin]} {
      $iterm disconnect
      $iterm connect $branch_net
    }
  }
  lassign [dict get $anchors $name] layer_name x0 y0 x1 y1
  set layer [$tech findLayer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set bterm [odb::dbBTerm_create $branch_net [$branch_net getName]]
  $bterm setSigType SIGNAL
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x0 - $half}] [expr {$y0 - $half}] [expr {$x1 + $half}] [expr {$y1 + $half}]
  $bpin setPlacementStatus FIRM
  dict set routed [$branch_net getName] 1
  dict set branch_ports $name $bpin
  puts $branch_map "[$branch_net getName]\t$name"
}
close $branch_map

# The trimmed wire's shapes, on the branch's port
proc port_shapes {net bpin} {
  encode $net [dict get $::branch [$net getName]]
  set wire [$net getWire]
  set path  [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  set count 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          error "route: [$net getName] has a via that is not the technology's"
        }
        lassign [$shape getViaXY] x y
        foreach box [$via getBoxes] {
          odb::dbBox_create $bpin [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
          incr count
        }
      } else {
        odb::dbBox_create $bpin [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        incr count
      }
    }
  }
  foreach patch [dict get $::patches [$net getName]] {
    lassign $patch layer x0 y0 x1 y1
    odb::dbBox_create $bpin [$::tech findLayer $layer] $x0 $y0 $x1 $y1
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# A released net whose pins changed without a wire piece to cut and without
# an added pin keeps its wire as it is
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    hold_wire $net
    $net setSpecial
    dict unset routed $name
  }
}
puts "route: [dict size $branch] released nets keep their trimmed wires, $anchor_count of them get a branch"

# Released nets of an earlier attempt are routed again with the patch's nets
set upper_layers {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
set moved {}
if {[file exists $::env(ECO1_MOVED)]} {
  set handle [open $::env(ECO1_MOVED)]
  foreach name [split [string trim [read $handle]] \n] {
    if {$name eq ""} {
      continue
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
      error "route: $name cannot be released"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set routed $name 1
    lappend moved $name
  }
  close $handle
}
puts "route: [dict size $routed] nets to route, [llength $moved] of them released nets"

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Global route runs while the released nets still have their wires, so that
# it counts them against each gcell's capacity and routes the patch's nets
# alone. With the held wires as special nets it saw empty gcells, and the
# detailed router was left with shorts in the congested ones. Metal5 carries
# the grid and the trunk, and the patch's nets stay below it.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal Metal2-Metal4
global_route -verbose

set top_level [[$tech findLayer Metal4] getRoutingLevel]
dict for {name -} $routed {
  foreach guide [[$block findNet $name] getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > $top_level} {
      error "route: $name has a global route on [[$guide getLayer] getName]"
    }
  }
}

# ------------------------------------------------------------------------------
# Held nets as special wiring
# ------------------------------------------------------------------------------

set port_count 0
dict for {name bpin} $branch_ports {
  incr port_count [port_shapes [$block findNet $name] $bpin]
}
puts "route: [dict size $branch_ports] branch ports given $port_count shapes of the trimmed wires"

set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  incr shapes [hold_wire $net]
  $net setSpecial
  incr held
}
puts "route: $held nets held as special wiring, $shapes shapes"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Six access points a pin, against the stock three, let the router reach a
# pin past the held wires beside it: 33 violations were left with three and
# 7 with six after eight passes, all at pins. Past 20 passes the count did
# not move.
set route_args [list -output_drc $::env(ECO1_DRC_REPORT) -verbose 1 -min_access_points 6 -droute_end_iter 20]
detailed_route {*}$route_args

proc violation_nets {report} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set names {}
  foreach {- sources} [regexp -all -inline {srcs: ([^\n]*)} $text] {
    foreach source $sources {
      if {[string match net:* $source]} {
        lappend names [string range $source 4 end]
      }
    }
  }
  list [regexp -all {violation type} $text] [lsort -unique $names]
}

# Held nets near a violation that the router could not clear are released
# to it in the next attempt, when they are signal nets without shapes from
# Via4 up, so that they can be routed again on Metal2 to Metal4 with the
# patch's nets. Clock nets and the grid are never released. Releasing only
# the nets named in the violations moved the violations to their neighbours
# in the trials, so every such net within 3 um of a violation goes. The
# router cannot run a second time in one session after nets change
# (DRT-0053), so each attempt is a session of its own, and the record counts
# every released net among the nets routed again.
lassign [violation_nets $::env(ECO1_DRC_REPORT)] violations names
if {$violations > 0} {
  set halo [ord::microns_to_dbu 3]
  set boxes {}
  set handle [open $::env(ECO1_DRC_REPORT)]
  foreach {- x0 y0 x1 y1} [regexp -all -inline {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $handle]] {
    lappend boxes [list [expr {[ord::microns_to_dbu $x0] - $halo}] [expr {[ord::microns_to_dbu $y0] - $halo}] \
                        [expr {[ord::microns_to_dbu $x1] + $halo}] [expr {[ord::microns_to_dbu $y1] + $halo}]]
  }
  close $handle
  set released 0
  set handle [open $::env(ECO1_MOVED) a]
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $routed [$net getName]]
        || [dict exists $branch [$net getName]]} {
      continue
    }
    # The net's bounding box first: most nets lie far from every violation
    set near 0
    set upper 0
    set shapes_box [list {*}[lmap swire [$net getSWires] {
      set wires [$swire getWires]
      list [tcl::mathfunc::min {*}[lmap w $wires {$w xMin}]] [tcl::mathfunc::min {*}[lmap w $wires {$w yMin}]] \
           [tcl::mathfunc::max {*}[lmap w $wires {$w xMax}]] [tcl::mathfunc::max {*}[lmap w $wires {$w yMax}]]
    }]]
    set close 0
    foreach extent $shapes_box {
      lassign $extent ex0 ey0 ex1 ey1
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {$ex1 > $x0 && $ex0 < $x1 && $ey1 > $y0 && $ey0 < $y1} {
          set close 1
        }
      }
    }
    if {!$close} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set layers [list [[$box getTechLayer] getName]]
        }
        foreach layer $layers {
          if {$layer in $upper_layers} {
            set upper 1
          }
        }
        foreach area $boxes {
          lassign $area x0 y0 x1 y1
          if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            set near 1
          }
        }
      }
    }
    if {!$near} {
      continue
    }
    if {$upper} {
      puts "route: [$net getName] stays held, it has shapes from Via4 up"
      continue
    }
    puts $handle [$net getName]
    puts "route: [$net getName] released to the router in the next attempt"
    incr released
  }
  close $handle
  error "route: $violations violations left by the detailed router, $released held nets released for the next attempt"
}
puts "route: [llength $moved] released nets routed again"

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Nets routed on Metal2 to Metal4 alone can break the antenna rule where the
# released route jumped to Metal5 (3 nets in r20). Diodes go in here, with
# the fill of this session out of their way, and splice.tcl places the same
# diodes in the database.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
remove_fillers
set round 1
while {[check_antennas] && $round <= 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
if {[check_antennas -report_file $::env(ECO1_DIODES).rpt]} {
  error "route: antenna violations left after [expr {$round - 1}] repairs"
}
lassign [violation_nets $::env(ECO1_DRC_REPORT)] violations names
if {$violations > 0} {
  error "route: $violations violations left by the detailed router after antenna repair"
}
set handle [open $::env(ECO1_DIODES) w]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set pins [lmap iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    string cat [[$iterm getMTerm] getName] = [[$iterm getNet] getName]
  }]
  puts $handle [join [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] {*}$pins] \t]
  foreach pair $pins {
    dict set routed [lindex [split $pair =] 1] 1
  }
}
close $handle

set open {}
dict for {name -} $routed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "route: no net $name"
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open $name
  }
}
if {[llength $open] > 0} {
  error "route: [llength $open] nets without wires: $open"
}
write_def $::env(ECO1_ROUTED_DEF)
set handle [open $::env(ECO1_ROUTED_NETS) w]
puts $handle [join [dict keys $routed] \n]
close $handle
