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

set held 0
set shapes 0
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::dbWirePathItr]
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
      incr shapes
    }
  }
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x0 y0 x1 y1
      odb::dbSBox_create $swire [$tech findLayer $layer] $x0 $y0 $x1 $y1 NONE
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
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
    if {![$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $routed [$net getName]]} {
      continue
    }
    set near 0
    set upper 0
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
