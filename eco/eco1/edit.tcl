# ==============================================================================
# edit.tcl
# Patch cones into the released database, placed
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO1_RELEASED)

set block [ord::get_db_block]
set db    [ord::get_db]

proc plain {name} {
  string map {\\ ""} $name
}

set insts [dict create]
foreach inst [$block getInsts] {
  dict set insts [plain [$inst getName]] $inst
}
set released_nets [dict create]
foreach net [$block getNets] {
  dict set released_nets [$net getName] 1
}

proc find_inst {name} {
  if {![dict exists $::insts $name]} {
    error "edit: no instance $name in the released database"
  }
  dict get $::insts $name
}

proc is_diode {inst} {
  string match sg13g2_antenna* [[$inst getMaster] getName]
}

# A net drives something when a pin other than its driver and the
# antenna diodes, or a port, is on it
proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [is_diode [$iterm getInst]]} {
      continue
    }
    return 1
  }
  return 0
}

set before_pins [dict create]
proc note_net {net} {
  set name [$net getName]
  if {![dict exists $::before_pins $name]} {
    dict set ::before_pins $name [lsort [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]]
  }
}

# ------------------------------------------------------------------------------
# Cone file
# ------------------------------------------------------------------------------

set leaf_lines     {}
set gate_lines     {}
set endpoint_lines {}
set handle [open $::env(ECO1_CONE)]
foreach line [split [read $handle] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  switch [lindex $fields 0] {
    leaf     { lappend leaf_lines $fields }
    gate     { lappend gate_lines $fields }
    endpoint { lappend endpoint_lines $fields }
    default  { error "edit: unparsed cone line: $line" }
  }
}
close $handle
if {[llength $gate_lines] == 0 || [llength $endpoint_lines] == 0} {
  error "edit: the cone file has no gates or no endpoints"
}

# ------------------------------------------------------------------------------
# Leaves
# ------------------------------------------------------------------------------

# A register leaf, or a gate leaf (logic that the released netlist already
# has), is its output net as released. A port leaf is the output of the
# port's buffer, so that the port keeps driving one buffer alone.
set nets [dict create]
set new_insts {}
set tie_count 0
foreach fields $leaf_lines {
  lassign $fields - name kind ref pin
  switch $kind {
    register - gate {
      set iterm [[find_inst $ref] findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "edit: $ref/$pin has no net"
      }
    }
    port {
      set bterm [$block findBTerm $ref]
      if {$bterm eq "NULL"} {
        error "edit: no port $ref"
      }
      set net [$bterm getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {![is_diode [$iterm getInst]]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
          set net [[$buffer findITerm X] getNet]
        }
      }
    }
    constant {
      set master [expr {$ref eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set tie [odb::dbInst_create $block [$db findMaster $master] eco1_tie_[incr tie_count]]
      set net [odb::dbNet_create $block eco1_tie_[set tie_count]_net]
      [$tie findITerm [expr {$ref eq "1" ? "L_HI" : "L_LO"}]] connect $net
      lappend new_insts $tie
    }
    default {
      error "edit: leaf kind $kind"
    }
  }
  note_net $net
  dict set nets $name $net
}

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

foreach fields $gate_lines {
  lassign $fields - name master_name source pins
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "edit: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_insts $inst
  foreach pair $pins {
    lassign [split $pair =] pin net_name
    if {![dict exists $nets $net_name]} {
      dict set nets $net_name [odb::dbNet_create $block $net_name]
    }
    [$inst findITerm $pin] connect [dict get $nets $net_name]
  }
}

# ------------------------------------------------------------------------------
# Endpoints and dead logic
# ------------------------------------------------------------------------------

set old_nets {}
foreach fields $endpoint_lines {
  lassign $fields - name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  note_net $old
  $iterm disconnect
  $iterm connect [dict get $nets $net_name]
  lappend old_nets $old
}

# Gates whose outputs drive nothing any more go, with the diodes on their
# nets, and the sweep goes on through their inputs
set removed {}
set removed_nets {}
set work $old_nets
while {[llength $work] > 0} {
  set net  [lindex $work 0]
  set work [lrange $work 1 end]
  if {[has_loads $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver isDoNotTouch] || [[$driver getMaster] isSequential]
      || [[$driver getMaster] getType] ne "CORE"} {
    continue
  }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} {
      continue
    }
    note_net $pin_net
    if {[$iterm isOutputSignal]} {
      foreach other [$pin_net getITerms] {
        if {[is_diode [$other getInst]]} {
          lappend removed [list [[$other getInst] getName] [[[$other getInst] getMaster] getName] diode]
          odb::dbInst_destroy [$other getInst]
        }
      }
    } else {
      lappend inputs $pin_net
    }
  }
  lappend removed [list [$driver getName] [[$driver getMaster] getName] gate]
  odb::dbInst_destroy $driver
  foreach input $inputs {
    lappend work $input
  }
}
foreach net [concat $old_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed_nets [$net getName]
    odb::dbNet_destroy $net
  }
}
foreach name [dict keys $before_pins] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed_nets $name
    odb::dbNet_destroy $net
  }
}
puts "edit: [llength $new_insts] gates added, [llength $removed] cells removed, [llength $removed_nets] nets removed"
foreach entry $removed {
  puts "edit: removed [lindex $entry 0] ([lindex $entry 1], [lindex $entry 2])"
}

# ------------------------------------------------------------------------------
# Placement of the new cells
# ------------------------------------------------------------------------------

# Each new cell starts at the mean position of the registers that it feeds,
# so that the cone stays beside its endpoints as the released logic did
set endpoint_insts [lmap fields $endpoint_lines {find_inst [lindex $fields 1]}]
set new_names [lmap inst $new_insts {$inst getName}]
proc fed_registers {inst} {
  set found {}
  set stack [list $inst]
  set seen [dict create]
  while {[llength $stack] > 0} {
    set current [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set load_inst [$load getInst]
        if {[lsearch -exact $::endpoint_insts $load_inst] >= 0} {
          lappend found $load_inst
        } elseif {[lsearch -exact $::new_names [$load_inst getName]] >= 0} {
          lappend stack $load_inst
        }
      }
    }
  }
  lsort -unique $found
}
set position [dict create]
foreach inst $new_insts {
  set xs {}
  set ys {}
  foreach register [fed_registers $inst] {
    lassign [$register getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {[llength $xs] == 0} {
    error "edit: [$inst getName] feeds no endpoint"
  }
  dict set position [$inst getName] [list \
    [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# ------------------------------------------------------------------------------
# Buffering of the new nets
# ------------------------------------------------------------------------------

# Synthesis leaves the patch's select nets at a fanout of 32 on drive-1
# gates. Design repair mends them while every released net and cell is
# dont_touch, so that nothing else changes; the marks are then restored.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO1_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set marks [dict create]
foreach net [$block getNets] {
  if {[dict exists $released_nets [$net getName]]} {
    dict set marks $net [$net isDoNotTouch]
    $net setDoNotTouch 1
  }
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_names [$inst getName]] < 0} {
    dict set marks $inst [$inst isDoNotTouch]
    $inst setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
dict for {object mark} $marks {
  $object setDoNotTouch $mark
}
set new_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $marks $inst]} {
    lappend new_insts $inst
  }
}
set new_names [lmap inst $new_insts {$inst getName}]
puts "edit: [llength $new_insts] new cells after design repair"

# ------------------------------------------------------------------------------
# Sites with free pin access
# ------------------------------------------------------------------------------

# The patch's nets are routed with every other wire held in place, so a new
# cell can only stand where Metal2 above each of its signal pins is free.
# In the first trial the legalizer put cells under held Metal2 wires, and
# the detailed router was left with shorts at their Via1 landings. Sites are
# searched outward from each cell's start instead, over fill and empty sites.
set tech   [ord::get_db_tech]
set metal2 [$tech findLayer Metal2]
set margin [ord::microns_to_dbu 60]
set region_x0 1e12
set region_y0 1e12
set region_x1 -1e12
set region_y1 -1e12
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  set region_x0 [expr {min($region_x0, $x - $margin)}]
  set region_y0 [expr {min($region_y0, $y - $margin)}]
  set region_x1 [expr {max($region_x1, $x + $margin)}]
  set region_y1 [expr {max($region_y1, $y + $margin)}]
}

# Metal2 shapes and the vias that land on Metal2, in bins of 5 um
set bin [ord::microns_to_dbu 5]
set obstacles [dict create]
proc add_obstacle {x0 y0 x1 y1} {
  if {$x1 < $::region_x0 || $x0 > $::region_x1 || $y1 < $::region_y0 || $y0 > $::region_y1} {
    return
  }
  for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
    for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
      dict lappend ::obstacles $bx,$by [list $x0 $y0 $x1 $y1]
    }
  }
}
proc on_metal2 {via} {
  expr {[$via getBottomLayer] eq $::metal2 || [$via getTopLayer] eq $::metal2}
}
set path  [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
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
          if {![on_metal2 $via]} {
            continue
          }
        } elseif {[$shape getTechLayer] ne $metal2} {
          continue
        }
        add_obstacle [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {![on_metal2 $via]} {
          continue
        }
      } elseif {[$box getTechLayer] ne $metal2} {
        continue
      }
      add_obstacle [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}

# A pin is reachable when a Metal2 track crosses it where no held shape
# comes within the spacing of a via landing and of a wire that leaves it
# for 1.5 um each way. A landing alone was not enough in the second trial:
# 43 shorts stayed beside the new cells' outputs.
set track_x [[$block findTrackGrid $metal2] getGridX]
set keep_x [ord::microns_to_dbu 0.33]
set keep_y [ord::microns_to_dbu 1.5]
proc landing_free {x y} {
  set x0 [expr {$x - $::keep_x}]
  set x1 [expr {$x + $::keep_x}]
  set y0 [expr {$y - $::keep_y}]
  set y1 [expr {$y + $::keep_y}]
  foreach key [list [expr {$x0 / $::bin}],[expr {$y0 / $::bin}] [expr {$x1 / $::bin}],[expr {$y0 / $::bin}] \
                    [expr {$x0 / $::bin}],[expr {$y1 / $::bin}] [expr {$x1 / $::bin}],[expr {$y1 / $::bin}]] {
    if {![dict exists $::obstacles $key]} {
      continue
    }
    foreach box [dict get $::obstacles $key] {
      lassign $box bx0 by0 bx1 by1
      if {$bx1 > $x0 && $bx0 < $x1 && $by1 > $y0 && $by0 < $y1} {
        return 0
      }
    }
  }
  return 1
}
proc pins_reachable {master x y flipped} {
  set height [$master getHeight]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set reached 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {$reached || [[$box getTechLayer] getName] ne "Metal1"} {
          continue
        }
        set px0 [expr {$x + [$box xMin]}]
        set px1 [expr {$x + [$box xMax]}]
        if {$flipped} {
          set py [expr {$y + $height - ([$box yMin] + [$box yMax]) / 2}]
        } else {
          set py [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        }
        foreach track $::track_x {
          if {$track > $px0 && $track < $px1 && [landing_free $track $py]} {
            set reached 1
            break
          }
        }
      }
    }
    if {!$reached} {
      return 0
    }
  }
  return 1
}

# Occupied sites of each row in the region; fill counts as free
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] < $region_y0 || [$box yMin] > $region_y1} {
    continue
  }
  lappend rows $row
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set taken [dict create]
proc take {row_y x0 x1} {
  for {set x $x0} {$x < $x1} {incr x $::site_width} {
    dict set ::taken $row_y,$x 1
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [lsearch -exact $new_names [$inst getName]] >= 0} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $region_x0 || [$box xMin] > $region_x1 || [$box yMax] < $region_y0 || [$box yMin] > $region_y1} {
    continue
  }
  foreach row $rows {
    set row_box [$row getBBox]
    if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
      set origin [$row_box xMin]
      set x0 [expr {$origin + (([$box xMin] - $origin) / $site_width) * $site_width}]
      take [$row_box yMin] $x0 [$box xMax]
    }
  }
}

set reach [ord::microns_to_dbu 40]
set fill_removed {}
foreach inst $new_insts {
  set master [$inst getMaster]
  set width  [$master getWidth]
  lassign [$inst getLocation] target_x target_y
  set candidates {}
  foreach row $rows {
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    if {abs($row_y - $target_y) > $reach / 4} {
      continue
    }
    set origin [$row_box xMin]
    set first [expr {max($origin, $origin + (($target_x - $reach - $origin) / $site_width) * $site_width)}]
    set last  [expr {min([$row_box xMax] - $width, $target_x + $reach)}]
    for {set x $first} {$x <= $last} {incr x $site_width} {
      lappend candidates [list [expr {abs($x - $target_x) + abs($row_y - $target_y)}] $x $row]
    }
  }
  set placed 0
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate - x row
    set row_box [$row getBBox]
    set row_y [$row_box yMin]
    set free 1
    for {set site $x} {$site < $x + $width} {incr site $site_width} {
      if {[dict exists $taken $row_y,$site]} {
        set free 0
        break
      }
    }
    set flipped [expr {[$row getOrient] eq "MX"}]
    if {!$free || ![pins_reachable $master $x $row_y $flipped]} {
      continue
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    $inst setPlacementStatus PLACED
    take $row_y $x [expr {$x + $width}]
    set placed 1
    break
  }
  if {!$placed} {
    error "edit: no site with free pin access within 40 um of [$inst getName]"
  }
}

# Fill under the new cells goes
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  foreach new $new_insts {
    set new_box [$new getBBox]
    if {[$box xMax] > [$new_box xMin] && [$box xMin] < [$new_box xMax]
        && [$box yMax] > [$new_box yMin] && [$box yMin] < [$new_box yMax]} {
      lappend fill_removed [$inst getName]
      odb::dbInst_destroy $inst
      break
    }
  }
}
puts "edit: [llength $fill_removed] fill cells taken out"
check_placement -verbose

foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts [format "edit: placed %s %s at (%.2f, %.2f)" [$inst getName] \
          [[$inst getMaster] getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

filler_placement $::env(FILL_CELLS)
check_placement
source [file join [file dirname [info script]] ../../flow/supply_connect.tcl]

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

# A new net is routed whole. A released net whose pins changed keeps its
# wires here: branch.py trims the branches that led to removed pins, and the
# routing session connects the added pins to what stays, so that the
# released wire, its Via4 and Metal5 shapes included, is kept. The pins of
# each such net go to ECO1_BRANCH_PINS, with their shapes, for branch.py.
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] x0 y0
  set orient [$inst getOrient]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set xa [$box xMin]
      set xb [$box xMax]
      set ya [$box yMin]
      set yb [$box yMax]
      switch $orient {
        R0 { }
        MX { lassign [list [expr {$height - $yb}] [expr {$height - $ya}]] ya yb }
        MY { lassign [list [expr {$width - $xb}] [expr {$width - $xa}]] xa xb }
        R180 {
          lassign [list [expr {$width - $xb}] [expr {$width - $xa}]] xa xb
          lassign [list [expr {$height - $yb}] [expr {$height - $ya}]] ya yb
        }
        default { error "edit: [$inst getName] has orientation $orient" }
      }
      lappend shapes [list [$layer getName] [expr {$x0 + $xa}] [expr {$y0 + $ya}] \
                        [expr {$x0 + $xb}] [expr {$y0 + $yb}]]
    }
  }
  if {[llength $shapes] == 0} {
    error "edit: [$inst getName]/[[$iterm getMTerm] getName] has no pin shape"
  }
  return $shapes
}

set changed {}
set branch {}
dict for {name pins} $before_pins {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set now [lsort [lmap iterm [$net getITerms] {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]]
  if {$now ne $pins} {
    lappend changed $net
    if {[$net getWire] ne "NULL"} {
      lappend branch $net
    }
  }
}
foreach net [$block getNets] {
  if {![dict exists $released_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    lappend changed $net
  }
}
set handle [open $::env(ECO1_BRANCH_PINS) w]
foreach net $branch {
  if {[llength [$net getBTerms]] > 0} {
    error "edit: [$net getName] has a port and changed pins"
  }
  set before [dict get $before_pins [$net getName]]
  foreach iterm [$net getITerms] {
    set pin [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]
    set kind [expr {[lsearch -exact $before $pin] >= 0 ? "kept" : "added"}]
    foreach shape [pin_shapes $iterm] {
      puts $handle [join [list [$net getName] $kind $pin {*}$shape] \t]
    }
  }
}
close $handle
set handle [open $::env(ECO1_NETS) w]
foreach net $changed {
  if {[$net getWire] ne "NULL" && [lsearch -exact $branch $net] < 0} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $handle [$net getName]
}
close $handle
puts "edit: [llength $changed] nets to route, [llength $branch] of them released nets that keep their wires"

set handle [open $::env(ECO1_REMOVED) w]
foreach entry $removed {
  puts $handle [join $entry \t]
}
foreach name $fill_removed {
  puts $handle "$name\tfill\tfill"
}
close $handle

write_db $::env(ECO1_PLACED)
write_def [file rootname $::env(ECO1_PLACED)].def
