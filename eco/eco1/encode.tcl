# ==============================================================================
# encode.tcl
# DEF routing text into a net's wire
# ==============================================================================

# Sourced by route.tcl and splice.tcl, which set ::block and ::tech.

proc find_via {name} {
  set via [$::tech findVia $name]
  if {$via ne "NULL"} {
    return [list addTechVia $via]
  }
  set via [$::block findVia $name]
  if {$via ne "NULL"} {
    return [list addVia $via]
  }
  error "encode: no via $name"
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
        error "encode: [$net getName]: no layer $token"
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
