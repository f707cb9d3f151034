# ==============================================================================
# splice.tcl
# Routes of the patch's nets put into the database
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO1_PLACED)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

source [file join [file dirname [info script]] encode.tcl]

# Released nets whose pins changed keep their wires trimmed (branch.py), to
# which join.py joined the routes of their branch nets. A diode of the
# routing session on a branch net goes on the released net.
set trimmed [dict create]
set handle [open $::env(ECO1_BRANCH)]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lindex $fields 1] eq "wiring"} {
    dict set trimmed [lindex $fields 0] 1
  }
}
close $handle
set branch_of [dict create]
set handle [open $::env(ECO1_BRANCH_NETS)]
foreach line [split [string trim [read $handle]] \n] {
  if {$line ne ""} {
    lassign [split $line \t] branch_name name
    dict set branch_of $branch_name $name
  }
}
close $handle
proc net_name {name} {
  if {[dict exists $::branch_of $name]} {
    return [dict get $::branch_of $name]
  }
  return $name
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
    lassign [split $pair =] pin pin_net
    [$inst findITerm $pin] connect [$block findNet [net_name $pin_net]]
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
set kept 0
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
  if {[dict exists $trimmed $name]} {
    if {[$net getWire] eq "NULL"} {
      error "splice: no released wire on $name"
    }
    incr kept
  } elseif {[$net getWire] ne "NULL" && ![dict exists $moved $name]} {
    error "splice: $name already has wires"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  encode $net $wiring
  incr count
}
close $handle
if {$kept != [dict size $trimmed]} {
  error "splice: [expr {[dict size $trimmed] - $kept}] released nets without their trimmed wires"
}
puts "splice: $count nets given their routes, $kept of them released nets with their trimmed wires"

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
