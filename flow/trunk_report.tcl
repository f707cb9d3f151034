# =============================================================================
# trunk_report.tcl
# Clock arrivals of one corner and mode, as figure lines
# =============================================================================

source [file join [file dirname [info script]] clock_network.tcl]
source [file join [file dirname [info script]] extract.tcl]

# -----------------------------------------------------------------------------
# Extraction session
# -----------------------------------------------------------------------------

# With TRUNK_EXTRACT set to a path stem, the session extracts the routed
# database at nominal and writes STEM_typ.spef, STEM_slow.spef and
# STEM_fast.spef, the latter two with capacitance times 1.12 and 0.88, as
# the repair stage and the hand-off views do (extract.tcl). It writes
# nothing for a database that is not routed.
proc is_routed {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

if {[info exists ::env(TRUNK_EXTRACT)] && $::env(TRUNK_EXTRACT) ne ""} {
  read_db $::env(TRUNK_ODB)
  set stem $::env(TRUNK_EXTRACT)
  if {[is_routed [ord::get_db_block]]} {
    extract_nominal_spef ${stem}_typ.spef
    foreach corner {slow fast} {
      write_corner_spef ${stem}_typ.spef $corner ${stem}_$corner.spef
    }
    puts "EXTRACTED routed"
  } else {
    puts "EXTRACTED placed"
  }
  exit
}

set corner $::env(TRUNK_CORNER)
set mode   $::env(TRUNK_MODE)

proc figure {args} {
  puts "TRUNK $::corner $::mode [join $args { }]"
}

proc rise_arrival {iterm} {
  set arrival [get_property [sta_pin $iterm] arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no clock arrival at [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $arrival
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# -----------------------------------------------------------------------------
# Libraries and database
# -----------------------------------------------------------------------------

set cell_corners {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m40C
}
set sram_corners {
  slow slow_1p08V_125C
  typ  typ_1p20V_25C
  fast fast_1p32V_m55C
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

read_db $::env(TRUNK_ODB)
read_liberty $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
set block   [ord::get_db_block]
set macros  [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
foreach macro $macros {
  read_liberty $sram_lib/${macro}_[dict get $sram_corners $corner].lib
}

# The SDC reads the mode's case analysis itself, and propagates its clocks
# once the tree is built.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(TRUNK_SDC)

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------

# A routed database reads the SPEF of this session's corner (TRUNK_SPEF),
# which the extraction session made; the factor in its header is reported
# beside the trunk nets' wire capacitance as read, and the report holds both
# to the corner. A placed one is estimated from placement with the
# platform's layer values, capacitance scaled by the corner's factor, and
# clock wires at Metal5 values, because the trunk and the upper tree levels
# are routed there.
set trunk_nets [lmap net [$block getNets] {
  expr {[string match ev_clk_trunk_* [$net getName]] ? [$net getName] : [continue]}
}]
if {[llength $trunk_nets] == 0} {
  error "no ev_clk_trunk_* net in the database"
}
if {[is_routed $block]} {
  set spef $::env(TRUNK_SPEF)
  read_spef $spef
  figure parasitics extracted [spef_cap_scale $spef]

  # Trunk wire by layer, from the router's own account
  set table [file dirname $spef]/trunk_wire_$corner$mode.csv
  report_wire_length -net $trunk_nets -detailed_route -verbose -file $table
  set handle [open $table]
  set columns [lrange [split [string trim [gets $handle]]] 1 end]
  set total 0.0
  set metal5 0.0
  while {[gets $handle line] >= 0} {
    set fields [lrange $line 1 end]
    set total  [expr {$total + [lindex $fields [lsearch $columns total_wl]]}]
    set metal5 [expr {$metal5 + [lindex $fields [lsearch $columns Metal5_wl]]}]
  }
  close $handle
  figure trunk_wire [format %.1f $total] [format %.1f $metal5]
} else {
  set scale [corner_cap_scale $corner]
  set handle [open $platform/setRC.tcl]
  foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[regexp {^(set_(?:layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head cap tail]} {
      set line "$head[expr {$cap * $scale}]$tail"
    }
    eval $line
  }
  close $handle
  set_wire_rc -clock -layer Metal5
  estimate_parasitics -placement
  figure parasitics placement $scale
}

# Reading a SPEF leaves the timing graph unbuilt, and a pin property read
# from an unbuilt graph crashes the session. A slack report builds it.
report_worst_slack -max

# Wire capacitance of the trunk nets as this session times them, in the
# Liberty's unit (pF): against the typical session's, it shows the factor
# that the corner's parasitics carry.
set trunk_cap 0.0
foreach name $trunk_nets {
  with_output_to_variable text "report_net -digits 6 {$name}"
  if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "no wire capacitance reported for $name"
  }
  set trunk_cap [expr {$trunk_cap + ($high eq "" ? $low : $high)}]
}
figure trunk_cap [llength $trunk_nets] [format %.6f $trunk_cap]

# -----------------------------------------------------------------------------
# Regions and sinks
# -----------------------------------------------------------------------------

# The flop and SRAM clock pins, behind the register-level gates
set regions  [ev_clk_regions $block]
set ev_sinks {}
set gated    0
set flops    0
set register_gated 0
dict for {label region} $regions {
  set sinks [dict get $region endpoints]
  lappend ev_sinks {*}$sinks
  set region_flops [llength [lmap iterm $sinks {expr {[is_macro_sink $iterm] ? [continue] : 1}}]]
  incr flops $region_flops
  if {$label ne "always_on"} {
    incr gated $region_flops
  }
  foreach iterm $sinks {
    set driver [net_driver [$iterm getNet]]
    if {$driver ne "NULL" && [clock_cell_class [$driver getInst]] eq "gate" && ![is_regional_gate [$driver getInst]]} {
      incr register_gated
    }
  }
  figure sinks $label [llength $sinks] $region_flops
}
figure gated_flops $gated $flops
figure register_gated_flops $register_gated $flops

# -----------------------------------------------------------------------------
# Derated late insertion delay
# -----------------------------------------------------------------------------

set worst 0.0
foreach iterm $ev_sinks {
  set worst [expr {max($worst, [rise_arrival $iterm])}]
}
set derated $worst

# -----------------------------------------------------------------------------
# Arrivals without derate
# -----------------------------------------------------------------------------

unset_timing_derate

dict for {label region} $regions {
  if {$label ne "always_on"} {
    figure gate $label [format %.4f [rise_arrival [[dict get $region gate] findITerm CLK]]]
  }
}

set latest   ""
set earliest ""
foreach iterm $ev_sinks {
  set arrival [rise_arrival $iterm]
  if {$latest eq "" || $arrival > [lindex $latest 0]} {
    set latest [list $arrival [pin_name $iterm]]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
    set earliest [list $arrival [pin_name $iterm]]
  }
}
figure insertion [format %.4f [lindex $latest 0]] [format %.4f $derated] [lindex $latest 1]
figure earliest  [format %.4f [lindex $earliest 0]] [lindex $earliest 1]

dict for {label region} $regions {
  set sum 0.0
  foreach iterm [dict get $region endpoints] {
    set sum [expr {$sum + [rise_arrival $iterm]}]
  }
  figure region $label [format %.4f [expr {$sum / [llength [dict get $region endpoints]]}]]
}

set sum 0.0
foreach iterm $ev_sinks {
  set sum [expr {$sum + [rise_arrival $iterm]}]
}
figure tree ev_clk [llength $ev_sinks] [format %.4f [expr {$sum / [llength $ev_sinks]}]]

# The scan_clk trees of rx_clk and reg_clk against the ev_clk mean
if {$mode eq "shift"} {
  foreach port {rx_clk reg_clk} {
    set sinks [clock_sinks [clock_root_net $block $port]]
    set sum 0.0
    foreach iterm $sinks {
      set sum [expr {$sum + [rise_arrival $iterm]}]
    }
    figure tree $port [llength $sinks] [format %.4f [expr {$sum / [llength $sinks]}]]
  }
}

figure done
