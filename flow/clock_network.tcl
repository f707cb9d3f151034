# =============================================================================
# clock_network.tcl
# Clock network queries shared by the tree and its report
# =============================================================================

# -----------------------------------------------------------------------------
# Cell classes
# -----------------------------------------------------------------------------

proc clock_cell_class {inst} {
  set master [[$inst getMaster] getName]
  switch -regexp -- $master {
    {^sg13g2_(buf|dlygate)} { return buffer }
    {^sg13g2_inv}           { return inverter }
    {^sg13g2_s?lgcp}        { return gate }
    {^sg13g2_mux2}          { return mux }
    default                 { return other }
  }
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getSigType] ni {POWER GROUND}} {
      return $iterm
    }
  }
  error "[$inst getName] has no output pin"
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# -----------------------------------------------------------------------------
# Fanout below a clock net
# -----------------------------------------------------------------------------

# Sinks below a net, passing buffers and inverters. A regional gate ends the
# walk and is returned among the sinks unless through_gates is set. The
# router's antenna diodes on clock nets are no sinks (run r31: one on a leaf
# net read as the earliest sink and added 0.17 ns to the skew).
proc clock_sinks {net {through_gates 0}} {
  set sinks {}
  foreach iterm [net_loads $net] {
    set inst  [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    set class [clock_cell_class $inst]
    set pin   [[$iterm getMTerm] getName]
    if {$class in {buffer inverter} || ($class eq "gate" && $pin eq "CLK" && $through_gates)} {
      set next [[output_iterm $inst] getNet]
      if {$next ne "NULL"} {
        lappend sinks {*}[clock_sinks $next $through_gates]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc is_gate_clock {iterm} {
  expr {[clock_cell_class [$iterm getInst]] eq "gate" && [[$iterm getMTerm] getName] eq "CLK"}
}

# The regional gates stand in the clocks and resets unit. Every other gate is
# a register-level gate below a regional gate or the always-on root.
proc is_regional_gate {inst} {
  expr {[clock_cell_class $inst] eq "gate" && [string match u_clock_reset/* [$inst getName]]}
}

# Clock pins at the end of the tree below a set of sinks: a register-level
# gate is passed to the flops that it clocks
proc sink_endpoints {sinks} {
  set endpoints {}
  foreach iterm $sinks {
    if {[is_gate_clock $iterm]} {
      set net [[output_iterm [$iterm getInst]] getNet]
      if {$net ne "NULL"} {
        lappend endpoints {*}[clock_sinks $net 1]
      }
    } else {
      lappend endpoints $iterm
    }
  }
  return $endpoints
}

proc is_macro_sink {iterm} {
  [[$iterm getInst] getMaster] isBlock
}

# -----------------------------------------------------------------------------
# Clock sources
# -----------------------------------------------------------------------------

# Scan mux of a functional clock, reached from its port through any port buffer
proc clock_mux {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock port $port not found"
  }
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      switch [clock_cell_class $inst] {
        mux    { return $inst }
        buffer { lappend nets [[output_iterm $inst] getNet] }
      }
    }
  }
  error "no clock mux behind port $port"
}

proc clock_root_net {block port} {
  set net [[output_iterm [clock_mux $block $port]] getNet]
  if {$net eq "NULL"} {
    error "clock mux behind $port drives nothing"
  }
  return $net
}

# -----------------------------------------------------------------------------
# Regions
# -----------------------------------------------------------------------------

# Region of a gate, named from the instances that it clocks
proc region_label {sinks} {
  set votes [dict create]
  foreach iterm $sinks {
    set name [[$iterm getInst] getName]
    if {[regexp {gen_channel\\?\[(\d+)\\?\]} $name -> index]} {
      dict incr votes channel$index
    } elseif {[regexp {^u_(lookup|event_fifo)[./]} $name]} {
      dict incr votes lookup
    }
  }
  set label ""
  set best  0
  dict for {name count} $votes {
    if {$count > $best} {
      set label $name
      set best  $count
    }
  }
  return $label
}

# Regional gates on the ev_clk root and what each clocks, plus the
# always-on sinks, as a dict keyed by region label. The sinks are those of
# the leaf trees, register-level gates among them, and the endpoints the
# flop and SRAM clock pins behind them.
proc ev_clk_regions {block} {
  set regions [dict create]
  set always_on {}
  foreach iterm [clock_sinks [clock_root_net $block ev_clk]] {
    if {[is_gate_clock $iterm] && [is_regional_gate [$iterm getInst]]} {
      set gate      [$iterm getInst]
      set sinks     [clock_sinks [[output_iterm $gate] getNet]]
      set endpoints [sink_endpoints $sinks]
      set label     [region_label $endpoints]
      if {$label eq ""} {
        error "regional gate [$gate getName] clocks no known region"
      }
      if {[dict exists $regions $label]} {
        # A clone of the region's gate shares the region
        set first [dict get $regions $label gate]
        if {![string match "[$first getName]_clone_*" [$gate getName]]
            && ![string match "[$gate getName]_clone_*" [$first getName]]} {
          error "two regional gates clock $label"
        }
        if {[string match "*_clone_*" [$first getName]]} {
          dict set regions $label gate $gate
        }
        dict set regions $label gates [concat [dict get $regions $label gates] [list $gate]]
        dict set regions $label sinks [concat [dict get $regions $label sinks] $sinks]
        dict set regions $label endpoints [concat [dict get $regions $label endpoints] $endpoints]
        continue
      }
      dict set regions $label [dict create gate $gate gates [list $gate] sinks $sinks endpoints $endpoints]
    } else {
      lappend always_on $iterm
    }
  }
  dict set regions always_on [dict create gate NULL gates {} sinks $always_on endpoints [sink_endpoints $always_on]]
  return $regions
}

proc sink_centroid {sinks} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $sinks]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc sta_pin {iterm} {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# -----------------------------------------------------------------------------
# Stage edits
# -----------------------------------------------------------------------------

# The clock cells and trunk nets are dont_touch, which also bars connecting
# their pins, so an edit lifts the flag on what it touches and sets it again.
proc with_touch {objects script} {
  set held [lmap object $objects {expr {[$object isDoNotTouch] ? $object : [continue]}}]
  foreach object $held {
    $object setDoNotTouch 0
  }
  uplevel 1 $script
  foreach object $held {
    $object setDoNotTouch 1
  }
  return [llength $held]
}

# New buffer-like cell in front of every load of a net, beside its driver.
# The output net takes the name and the cell the name with _cell.
proc insert_stage {net master name} {
  set block  [ord::get_db_block]
  set loads  [net_loads $net]
  set inst   [odb::dbInst_create $block $master ${name}_cell]
  set output [odb::dbNet_create $block $name]
  $output setSigType CLOCK
  set driver [net_driver $net]
  if {$driver ne "NULL"} {
    set box [[$driver getInst] getBBox]
    $inst setLocation [$box xMax] [$box yMin]
    $inst setPlacementStatus PLACED
  }
  set objects [concat [list $net] [lmap iterm $loads {$iterm getInst}]]
  if {[with_touch $objects {
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
  }]} {
    $inst setDoNotTouch 1
    $output setDoNotTouch 1
  }
  return $inst
}

# Removes a buffer-like cell, its loads going back to its input net
proc remove_stage {inst} {
  set input   [[$inst findITerm A] getNet]
  set output  [[$inst findITerm X] getNet]
  set loads   [net_loads $output]
  $inst setDoNotTouch 0
  $output setDoNotTouch 0
  with_touch [concat [list $input] [lmap iterm $loads {$iterm getInst}]] {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return $input
}
