# ==============================================================================
# extract.tcl
# Parasitics of the routed layout at each corner, from one extraction
# ==============================================================================
#
# The kit's OpenRCX rules hold one nominal set of values. Sign-off times the
# slow corner with maximum RC and the fast corner with minimum RC, so every
# script of the project that times a routed layout at a corner reads the
# nominal extraction with its capacitance scaled by the corner's factor:
# 1.12 at slow, 1 at typical, 0.88 at fast. The scale is written into the
# SPEF header (*C_UNIT), so each file states the corner it was made for, and
# spef_cap_scale reads it back. Via resistance is set per cut, as for the
# sign-off's drop analysis.
#
# Used by the repair stage (eco.tcl), the hand-off views (views_layout.tcl)
# and the trunk report (trunk_report.tcl).

set ::corner_cap_scale {slow 1.12 typ 1 fast 0.88}

# Capacitance factor of a corner: slow, typ or fast
proc corner_cap_scale {corner} {
  if {![dict exists $::corner_cap_scale $corner]} {
    error "no capacitance scale for corner '$corner' (slow, typ or fast)"
  }
  return [dict get $::corner_cap_scale $corner]
}

# Extract the loaded routed database at nominal and write the SPEF. The
# extraction reorders the database's wires in memory, so the session that
# calls this should write nothing else.
proc extract_nominal_spef {path} {
  set tech [ord::get_db_tech]
  foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $path
}

# Write a copy of a nominal SPEF with the capacitance of one corner
proc write_corner_spef {nominal corner path} {
  set handle [open $nominal]
  set text [read $handle]
  close $handle
  set scale [corner_cap_scale $corner]
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "no '*C_UNIT 1 PF' line in $nominal"
  }
  set handle [open $path w]
  puts -nonewline $handle $scaled
  close $handle
}

# Capacitance factor that a SPEF file carries, read from its header
proc spef_cap_scale {path} {
  set handle [open $path]
  set scale ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+PF\s*$} $line -> scale]} {
      break
    }
    if {[string match {\*D_NET*} $line]} {
      break
    }
  }
  close $handle
  if {![string is double -strict $scale]} {
    error "no '*C_UNIT <scale> PF' line in the header of $path"
  }
  return $scale
}
