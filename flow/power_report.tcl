# =============================================================================
# power_report.tcl
# Clock network cells and sinks by clock and level
# =============================================================================

source [file join [file dirname [info script]] clock_network.tcl]

read_db $::env(POWER_ODB)
set block [ord::get_db_block]

if {[info exists ::env(POWER_EDIT)] && $::env(POWER_EDIT) ne ""} {
  source $::env(POWER_EDIT)
  puts "power report: database edited with $::env(POWER_EDIT)"
}

set out [open $::env(POWER_CLASSES) w]

# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

set ::classified [dict create]

proc cell_line {inst clock level region} {
  set name [$inst getName]
  if {[dict exists $::classified $name]} {
    error "clock cell $name reached twice, as [dict get $::classified $name] and as $clock $level"
  }
  dict set ::classified $name "$clock $level $region"
  puts $::out "CELL $clock $level $region $name [[$inst getMaster] getName]"
}

proc sink_line {iterm clock region behind_gate} {
  set inst [$iterm getInst]
  set kind [expr {[is_macro_sink $iterm] ? "macro" : "flop"}]
  puts $::out "SINK $clock $kind $region $behind_gate [$inst getName] [[$iterm getMTerm] getName]"
}

proc pin_text {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] ([[[$iterm getInst] getMaster] getName])"
}

# A clock may end only on a flop's clock pin or an SRAM clock pin
proc is_clock_sink {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin    [[$iterm getMTerm] getName]
  if {[is_macro_sink $iterm]} {
    return [string match *_CLK $pin]
  }
  expr {[regexp {^sg13g2_s?df} $master] && $pin eq "CLK"}
}

# -----------------------------------------------------------------------------
# ev_clk trunk
# -----------------------------------------------------------------------------

# Nets of the mux's fanout, through buffers, that lead to a regional gate.
# They and the buffers on them form the trunk.
proc reaches_regional_gate {net} {
  if {[dict exists $::reaches [$net getName]]} {
    return [dict get $::reaches [$net getName]]
  }
  set found 0
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    switch [clock_cell_class $inst] {
      gate {
        if {[is_gate_clock $iterm] && [is_regional_gate $inst]} {
          set found 1
        }
      }
      buffer - inverter {
        set next [[output_iterm $inst] getNet]
        if {$next ne "NULL" && [reaches_regional_gate $next]} {
          set found 1
        }
      }
    }
  }
  dict set ::reaches [$net getName] $found
  return $found
}

# Walk below a net. The phase is trunk, gate (the net of a regional gate's
# output), leaf (below a gate driver or the always-on root) or register (below
# a register-level gate). Below the trunk, a chain of single buffers that
# leads to no regional gate is padding of the trunk, and the first net of
# that chain that fans out is the always-on root.
proc walk {net clock phase region behind_gate} {
  set loads [net_loads $net]
  foreach iterm $loads {
    set inst  [$iterm getInst]
    set class [clock_cell_class $inst]
    set pin   [[$iterm getMTerm] getName]

    # An antenna diode of the router on a clock net is a load with no level
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }

    if {$class in {buffer inverter}} {
      set next   [[output_iterm $inst] getNet]
      set onward $phase
      set below  $region
      switch $phase {
        trunk {
          set level trunk
          if {$next eq "NULL"} {
            error "trunk buffer [$inst getName] drives nothing"
          }
          if {![reaches_regional_gate $next]} {
            set next_loads [net_loads $next]
            if {[llength $next_loads] != 1
                || [clock_cell_class [[lindex $next_loads 0] getInst]] ni {buffer inverter}} {
              set onward leaf
              set below  always_on
            }
          }
        }
        gate {
          # A branch to a far group of the region starts on the gate's net
          # beside the driver; its first buffer is a leaf buffer like the rest.
          set level  [expr {[string match ev_clk_branch_* [$inst getName]] ? "leaf" : "gate_driver"}]
          set onward leaf
        }
        tree {
          set level tree
        }
        default {
          set level leaf
        }
      }
      cell_line $inst $clock $level $region
      if {$next ne "NULL"} {
        walk $next $clock $onward $below $behind_gate
      }
    } elseif {$class eq "gate" && $pin eq "CLK"} {
      set next [[output_iterm $inst] getNet]
      if {$phase eq "trunk" && [is_regional_gate $inst]} {
        set label [region_label [clock_sinks $next 1]]
        if {$label eq ""} {
          error "regional gate [$inst getName] clocks no known region"
        }
        cell_line $inst $clock regional_gate $label
        lappend ::regional_gates $inst
        walk $next $clock gate $label 0
      } elseif {$phase ne "trunk" && ![is_regional_gate $inst]} {
        cell_line $inst $clock register_gate $region
        walk $next $clock register $region 1
      } else {
        error "clock gate [$inst getName] stands where no gate of its kind belongs ($clock $phase)"
      }
    } elseif {[is_clock_sink $iterm]} {
      if {$phase eq "trunk" && $clock eq "ev_clk"} {
        error "[pin_text $iterm] hangs on the ev_clk trunk"
      }
      sink_line $iterm $clock $region $behind_gate
    } else {
      error "$clock reaches [pin_text $iterm], which is neither a clock cell nor a clock sink"
    }
  }
}

set ::reaches [dict create]
set ::regional_gates {}
set mux [clock_mux $block ev_clk]
cell_line $mux ev_clk trunk trunk
walk [clock_root_net $block ev_clk] ev_clk trunk trunk 0

# -----------------------------------------------------------------------------
# Test enables of the regional gates
# -----------------------------------------------------------------------------

# The buffer in front of each gate's SCE pin, if it serves that pin alone
foreach gate $::regional_gates {
  set driver [net_driver [[$gate findITerm SCE] getNet]]
  if {$driver eq "NULL" || [clock_cell_class [$driver getInst]] ne "buffer"} {
    continue
  }
  if {[llength [net_loads [$driver getNet]]] == 1} {
    cell_line [$driver getInst] ev_clk test_buffer [lindex [dict get $::classified [$gate getName]] 2]
  }
}

# -----------------------------------------------------------------------------
# rx_clk, reg_clk and scan_clk
# -----------------------------------------------------------------------------

# Below these muxes the trees have no gates, so every cell is a tree buffer.
foreach port {rx_clk reg_clk} {
  cell_line [clock_mux $block $port] $port mux $port
  walk [clock_root_net $block $port] $port tree $port 0
}

# The scan_clk delay line ends on the mux inputs, whose trees belong to the
# functional clocks.
set pending [list [[$block findBTerm scan_clk] getNet]]
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    switch [clock_cell_class $inst] {
      mux {
        if {![dict exists $::classified [$inst getName]]} {
          error "scan_clk reaches an unknown mux [$inst getName]"
        }
      }
      buffer {
        cell_line $inst scan_clk delay_line scan_clk
        lappend pending [[output_iterm $inst] getNet]
      }
      default {
        error "scan_clk reaches [pin_text $iterm], which is neither a delay cell nor a clock mux"
      }
    }
  }
}

# -----------------------------------------------------------------------------
# Cells left over
# -----------------------------------------------------------------------------

# Every clock gate, and every cell that drives a net marked as a clock, must
# have been reached from a clock port.
set missed 0
foreach inst [$block getInsts] {
  if {[dict exists $::classified [$inst getName]] || [[$inst getMaster] isBlock]} {
    continue
  }
  set reason ""
  if {[clock_cell_class $inst] eq "gate"} {
    set reason "clock gate"
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"
          && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set reason "driver of clock net [[$iterm getNet] getName]"
      }
    }
  }
  if {$reason ne ""} {
    puts "power report: unclassified [$inst getName] ([[$inst getMaster] getName]), $reason"
    incr missed
  }
}
if {$missed > 0} {
  error "$missed clock cells not reached from any clock port"
}

puts $out "DONE [dict size $::classified]"
close $out
puts "power report: [dict size $::classified] clock cells classified"
