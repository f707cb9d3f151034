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

# A held net that the router still meets at a pin is released to it when it
# is a signal net without shapes from Via4 up, so that both can be routed on
# Metal2 to Metal4. Clock nets and the grid are never released. Each such
# net is listed, and the record counts it among the nets routed again.
set upper_layers {Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
set moved {}
lassign [violation_nets $::env(ECO1_DRC_REPORT)] violations names
for {set round 1} {$violations > 0 && $round <= 2} {incr round} {
  set released 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $routed $name] || ![$net isSpecial]
        || [$net getSigType] ne "SIGNAL"} {
      continue
    }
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
      }
    }
    if {$upper} {
      puts "route: $name stays held, it has shapes from Via4 up"
      continue
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    dict set routed $name 1
    lappend moved $name
    incr released
    puts "route: $name released to the router, round $round"
  }
  if {$released == 0} {
    break
  }
  global_route -verbose
  detailed_route {*}$route_args
  lassign [violation_nets $::env(ECO1_DRC_REPORT)] violations names
}
if {$violations > 0} {
  error "route: $violations violations left by the detailed router, listed in $::env(ECO1_DRC_REPORT)"
}
set handle [open $::env(ECO1_MOVED) w]
foreach name $moved {
  puts $handle $name
}
close $handle
puts "route: [llength $moved] released nets routed again"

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
