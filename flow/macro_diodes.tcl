# ==============================================================================
# macro_diodes.tcl
# Antenna diodes at SRAM inputs and their loads
# ==============================================================================
#
# The kit's SRAM abstracts carry only part of their own metal and gates, so
# a net across an SRAM edge can break the antenna rule in the GDS while
# check_antennas passes. Every SRAM input therefore gets a diode just outside
# the SRAM's halo, and every gate that an SRAM output drives gets one beside
# it, before routing. A sink for which a diode on its net within the reach
# below is still unclaimed takes that one, so the procedure can run again
# after a repair has split such a net. Without legalize, the new diodes stay
# at their start points for the caller's own legalization.

proc add_macro_diodes {prefix legalize} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set core   [$block getCoreArea]

  # Reach of an existing diode and the offset past the SRAM halo, in um
  set reach  [expr {round(30.0 * $dbu)}]
  set halo   [expr {round(11.0 * $dbu)}]

  # Sinks: SRAM inputs and the gates on SRAM outputs
  set sinks {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set direction [[$iterm getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        lappend sinks [list $iterm $inst]
      } elseif {$direction eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {[[$load_inst getMaster] isBlock] || ![$load isInputSignal]} {
            continue
          }
          if {[[$load_inst getMaster] getName] eq "sg13g2_antennanp"} {
            continue
          }
          lappend sinks [list $load NULL]
        }
      }
    }
  }

  # One diode for each sink without one in reach
  set added 0
  set index 0
  while {[$block findInst "${prefix}_$index"] ne "NULL"} {
    incr index
  }
  set new_diodes {}
  foreach sink $sinks {
    lassign $sink iterm macro
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "macro_diodes: no shape on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set net  [$iterm getNet]
    set nearest ""
    set best    $reach
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[[$other_inst getMaster] getName] ne "sg13g2_antennanp" ||
          [info exists used([$other_inst getName])]} {
        continue
      }
      lassign [$other_inst getLocation] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance <= $best} {
        set nearest [$other_inst getName]
        set best    $distance
      }
    }
    if {$nearest ne ""} {
      set used($nearest) 1
      continue
    }

    # Start point: past the halo on the SRAM's pin edge, or at the gate
    if {$macro ne "NULL"} {
      set box [$macro getBBox]
      if {$y - [$box yMin] < [$box yMax] - $y} {
        set y [expr {[$box yMin] - $halo - [$master getHeight]}]
      } else {
        set y [expr {[$box yMax] + $halo}]
      }
    }
    set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
    set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]

    while {[$block findInst "${prefix}_$index"] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master "${prefix}_$index"]
    lassign [$iterm getAvgXY] found sink_x sink_y
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED

    # Clock and trunk nets carry a dont_touch mark
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    lappend new_diodes [list $diode $sink_x $sink_y]
    set is_new([$diode getName]) 1
    set used([$diode getName]) 1
    incr added
  }
  puts "macro_diodes: [llength $sinks] sinks, $added diodes added"
  if {$added == 0 || !$legalize} {
    return $added
  }

  # Legalize the new diodes alone
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists is_new([$inst getName])]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement -max_displacement {400 40}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Distance from each new diode to its sink
  set worst 0.0
  set total 0.0
  foreach entry $new_diodes {
    lassign $entry diode sink_x sink_y
    lassign [$diode getLocation] dx dy
    set distance [expr {double(abs($dx - $sink_x) + abs($dy - $sink_y)) / $dbu}]
    set total [expr {$total + $distance}]
    set worst [expr {max($worst, $distance)}]
  }
  puts [format "macro_diodes: diode to its pin %.1f um on average, %.1f um at most" \
          [expr {$total / $added}] $worst]
  check_placement
  return $added
}

# A driver that its new diodes take over a slew or capacitance limit is sized
# up within its function. A buffer would part the diodes from their pins, and
# the resizer counts each diode against the fanout limit, which sign-off does
# not.
proc size_diode_drivers {report} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set sized [dict create]
  for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -global_routing
    report_check_types -max_slew -max_capacitance -violators > $report
    set handle [open $report]
    set lines  [split [read $handle] \n]
    close $handle

    set drivers [dict create]
    foreach line $lines {
      if {![string match *VIOLATED* $line]} {
        continue
      }
      if {![regexp {^(\S+)\s} $line -> name]} {
        error "macro_diodes: unparsed line: $line"
      }
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        continue
      }
      foreach other [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$other isOutputSignal]} {
          dict set drivers [[$other getInst] getName] [$other getInst]
        }
      }
    }
    if {[dict size $drivers] == 0} {
      break
    }

    set changed 0
    dict for {name inst} $drivers {
      set master [[$inst getMaster] getName]
      if {![regexp {^(sg13g2_[a-z0-9]+)_(\d+)$} $master -> family size]} {
        puts "macro_diodes: $name ($master) has no larger size"
        continue
      }
      set larger ""
      foreach candidate {2 4 8 16} {
        if {$candidate > $size && $larger eq "" && [$db findMaster ${family}_$candidate] ne "NULL"} {
          set larger ${family}_$candidate
        }
      }
      if {$larger eq ""} {
        puts "macro_diodes: $name ($master) has no larger size"
        continue
      }
      $inst swapMaster [$db findMaster $larger]
      dict set sized $name $inst
      incr changed
    }
    puts "macro_diodes: round $round, [dict size $drivers] drivers over a limit, $changed sized up"
    if {$changed == 0} {
      break
    }
  }

  # Legalize the sized cells alone
  if {[dict size $sized] > 0} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $sized [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement
  }
  return [dict size $sized]
}
