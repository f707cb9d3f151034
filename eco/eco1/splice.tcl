# ==============================================================================
# splice.tcl
# Routes of the patch's nets put into the database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO1_PLACED)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

proc find_via {name} {
  set via [$::tech findVia $name]
  if {$via ne "NULL"} {
    return [list addTechVia $via]
  }
  set via [$::block findVia $name]
  if {$via ne "NULL"} {
    return [list addVia $via]
  }
  error "splice: no via $name"
}

# ------------------------------------------------------------------------------
# DEF wiring to wire encoder calls
# ------------------------------------------------------------------------------

proc encode {net wiring} {
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set tokens [regexp -all -inline {\S+} $wiring]
  set index 0
  set count [llength $tokens]
  set x ""
  set y ""
  set start 1
  while {$index < $count} {
    set token [lindex $tokens $index]
    if {$token eq "NEW"} {
      set start 1
      incr index
      continue
    }
    if {$start} {
      set layer [$::tech findLayer $token]
      if {$layer eq "NULL"} {
        error "splice: [$net getName]: no layer $token"
      }
      $encoder newPath $layer ROUTED
      set start 0
      incr index
      continue
    }
    switch -- $token {
      ( {
        set close [lsearch -exact -start $index $tokens )]
        set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
        if {[lindex $values 0] ne "*"} {
          set x [lindex $values 0]
        }
        if {[lindex $values 1] ne "*"} {
          set y [lindex $values 1]
        }
        if {[llength $values] == 3} {
          $encoder addPoint $x $y [lindex $values 2]
        } else {
          $encoder addPoint $x $y
        }
        set index [expr {$close + 1}]
      }
      RECT {
        set values [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
        $encoder addRect {*}$values
        set index [expr {$index + 7}]
      }
      TAPER {
        incr index
      }
      default {
        lassign [find_via $token] call via
        $encoder $call $via
        incr index
      }
    }
  }
  $encoder end
}

# Released nets that the router was allowed to move lose their old wires
set moved [dict create]
set handle [open $::env(ECO1_MOVED)]
foreach name [split [string trim [read $handle]] \n] {
  if {$name ne ""} {
    dict set moved $name 1
  }
}
close $handle

# Diodes of the antenna repair, where the routing session put them
set fill_removed {}
set handle [open $::env(ECO1_DIODES)]
foreach line [split [string trim [read $handle]] \n] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line \t]
  lassign $fields name master_name x y orient
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach pair [lrange $fields 5 end] {
    lassign [split $pair =] pin net_name
    [$inst findITerm $pin] connect [$block findNet $net_name]
  }
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    if {[[$other getMaster] getType] ne "CORE_SPACER"} {
      continue
    }
    set fill [$other getBBox]
    if {[$fill xMax] > [$box xMin] && [$fill xMin] < [$box xMax]
        && [$fill yMax] > [$box yMin] && [$fill yMin] < [$box yMax]} {
      lappend fill_removed [$other getName]
      odb::dbInst_destroy $other
    }
  }
  puts "splice: diode $name ($master_name) on [lrange $fields 5 end]"
}
close $handle
if {[llength $fill_removed] > 0} {
  filler_placement $::env(FILL_CELLS)
  set handle [open $::env(ECO1_REMOVED) a]
  foreach name $fill_removed {
    puts $handle "$name\tfill\tfill"
  }
  close $handle
}
check_placement
source [file join [file dirname [info script]] ../../flow/supply_connect.tcl]

set count 0
set handle [open $::env(ECO1_ROUTES)]
foreach line [split [read $handle] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line \t] name wiring
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "splice: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    if {![dict exists $moved $name]} {
      error "splice: $name already has wires"
    }
    odb::dbWire_destroy [$net getWire]
  }
  encode $net $wiring
  incr count
}
close $handle
puts "splice: $count nets given their routes"

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set open {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open] > 0} {
  error "splice: [llength $open] nets without wires: [lrange $open 0 19]"
}
if {[check_antennas -report_file $::env(ECO1_ANTENNA_REPORT)]} {
  error "splice: antenna violations, listed in $::env(ECO1_ANTENNA_REPORT)"
}

write_db $::env(ECO1_ROUTED)
write_def [file rootname $::env(ECO1_ROUTED)].def
