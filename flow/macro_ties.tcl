# ==============================================================================
# macro_ties.tcl
# Tied SRAM inputs whose shared metal nears the antenna limit get ties of their own
# ==============================================================================
#
# Tie sharing at placement (tie_share.tcl) puts up to eight tied pins on one
# tie cell, often several BIST inputs of one SRAM. Each of them carries a
# large part of the antenna limit in the SRAM's own metal, and where the
# detailed router joins such pins to each other below the layer that
# reaches their diodes and their tie, the kit's deck with each diode counted
# from its joining layer reads their sum over one gate (run r42: net317,
# three B_BIST_ADDR pins, 231.0 on Metal2). The repair stage therefore reads
# the routed layout with flow/macro_pin_joins.py, and every tie net that it
# lists keeps the SRAM input nearest its tie, while each other SRAM input of
# the net moves to a new tie cell of its own, with the nearest diode of the
# old net within reach. A pin alone on its net joins no other gate, so the
# new nets can't be listed again whatever their route. The caller
# legalizes the new ties and routes the changed nets.

# Listing of the routed layout as it stands: {net pin layer estimate} lines
proc macro_pin_listing {stem tag} {
  set database $stem.$tag.odb
  write_db $database
  set listing $stem.$tag.txt
  set output [exec openroad -python -no_init -exit [file join $::eco_dir macro_pin_joins.py] \
                $database $listing {*}$::env(ADDITIONAL_LEFS) 2>@1]
  file delete $database
  puts $output
  if {![regexp {macro_pin_joins: (\d+) nets checked, (\d+) pins listed on (\d+) nets\s*$} \
          $output -> checked pins nets]} {
    error "macro_ties: no summary line from macro_pin_joins.py"
  }
  set lines {}
  set handle [open $listing]
  while {[gets $handle line] >= 0} {
    if {[llength $line] != 4} {
      error "macro_ties: unread line in $listing: $line"
    }
    lappend lines $line
  }
  close $handle
  if {[llength $lines] != $pins} {
    error "macro_ties: macro_pin_joins.py counted $pins pins and listed [llength $lines]"
  }
  return $lines
}

# Connection of an instance pin to a net, past dont_touch marks
proc macro_ties_connect {iterm net} {
  set inst [$iterm getInst]
  set fixed [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  set held_old 0
  if {$old ne "NULL"} {
    set held_old [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held_old
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  $inst setDoNotTouch $fixed
}

# Splits each listed tie net; returns the number of new ties. Listed nets
# with another driver are named and left.
proc split_macro_ties {lines} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set reach  [expr {round(30.0 * $dbu)}]
  set names  [lsort -unique [lmap line $lines {lindex $line 0}]]
  set added  0
  set left   {}
  set index  0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "macro_ties: listed net $name not in the database"
    }
    set drivers {}
    set srams {}
    set diodes {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "sg13g2_antennanp"} {
        lappend diodes $iterm
      } elseif {[$master isBlock]} {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
          lappend srams $iterm
        }
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers $iterm
      }
    }
    if {[llength $drivers] != 1
        || [[[[lindex $drivers 0] getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
      lappend left $name
      continue
    }
    set tie    [lindex $drivers 0]
    set master [[$tie getInst] getMaster]
    set port   [[$tie getMTerm] getName]
    lassign [[$tie getInst] getLocation] tie_x tie_y

    # The SRAM input nearest the tie stays
    set ranked {}
    foreach iterm $srams {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "macro_ties: no shape on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend ranked [list $iterm [expr {abs($x - $tie_x) + abs($y - $tie_y)}] $x $y]
    }
    set ranked [lsort -integer -index 1 $ranked]
    foreach entry [lrange $ranked 1 end] {
      lassign $entry iterm distance x y
      while {[$block findInst "macro_tie_$index"] ne "NULL" || [$block findNet "macro_tie_net_$index"] ne "NULL"} {
        incr index
      }
      set new_net [odb::dbNet_create $block "macro_tie_net_$index"]
      set new_tie [odb::dbInst_create $block $master "macro_tie_$index"]
      [$new_tie findITerm $port] connect $new_net
      macro_ties_connect $iterm $new_net

      # The nearest diode within reach goes with the pin, and the tie
      # starts beside it; without one, the tie starts at the old tie
      set nearest ""
      set best $reach
      foreach diode $diodes {
        if {[info exists moved($diode)]} {
          continue
        }
        lassign [[$diode getInst] getLocation] dx dy
        set d [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$d <= $best} {
          set nearest $diode
          set best $d
        }
      }
      if {$nearest ne ""} {
        set moved($nearest) 1
        macro_ties_connect $nearest $new_net
        lassign [[$nearest getInst] getLocation] start_x start_y
        set start_x [expr {$start_x + [[[$nearest getInst] getMaster] getWidth]}]
      } else {
        set start_x $tie_x
        set start_y $tie_y
      }
      $new_tie setLocation $start_x $start_y
      $new_tie setPlacementStatus PLACED
      incr added
    }
  }
  puts "macro_ties: [llength $names] listed nets, $added ties added, [llength $left] nets with another driver left: $left"
  return $added
}
