# ==============================================================================
# views_timing.tcl
# Timing model or written constraints of the routed block
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# ------------------------------------------------------------------------------
# Corners and design
# ------------------------------------------------------------------------------

# A timing model is written with its own corner alone. With slow and fast
# loaded together, the fast model of r11 took the slow clock-to-output (3.24
# ns for 1.36 at pulse_out[0]), which hides hold misses at the chip.
set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach liberty $::env([string toupper $corner]_LIB_FILES) {
    log_cmd read_liberty -corner $corner $liberty
  }
}
log_cmd read_db $::env(VIEWS_ODB)

set views  $::env(VIEWS_DIR)
set design [[ord::get_db_block] getName]
foreach corner $corners {
  log_cmd read_spef -corner $corner $views/${design}_$corner.spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The constraints are read as at sign-off, with the scan enable held by case
# analysis, clocks propagated and port budgets counted from the mean arrival
# of the built tree.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
log_cmd read_sdc $::env(VIEWS_SDC)

# ------------------------------------------------------------------------------
# View
# ------------------------------------------------------------------------------

set out $::env(VIEWS_OUT)
switch [file extension $out] {
  .lib {
    if {[llength $corners] != 1} {
      error "a timing model takes one corner, not '$corners'"
    }
    # The model holds the insertion delay of the block's own tree, and the
    # chip gives the source latency.
    set_clock_latency -source 0 [all_clocks]
    log_cmd write_timing_model -library_name ${design}_$corners -cell_name $design $out

    # write_timing_model lists the supply ports as signal inputs. They are
    # rewritten as supply pins, so that the chip keeps them out of timing.
    set handle [open $out]
    set text   [read $handle]
    close $handle
    if {![regexp -line {^\s*nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
      error "no nom_voltage in $out"
    }
    set voltage_maps {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      switch [$bterm getSigType] {
        POWER   { set type primary_power;  set level $voltage }
        GROUND  { set type primary_ground; set level 0.0 }
        default { continue }
      }
      set supply_pin "\n    pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $type;\n    \}"
      set signal_pin [string map [list NAME $name] {\n[ ]*pin\("NAME"\) \{[^{}]*\}}]
      if {[regsub -all $signal_pin $text $supply_pin text] != 1} {
        error "no single pin $name in $out"
      }
      append voltage_maps "  voltage_map ($name, $level);\n"
    }
    if {$voltage_maps eq "" || ![regsub -line {^\s*nom_voltage\s*:.*$} $text "&\n$voltage_maps" text]} {
      error "no supply port in the block, or no place for its voltage in $out"
    }
    set handle [open $out w]
    puts -nonewline $handle $text
    close $handle
  }
  .sdc {
    log_cmd write_sdc -no_timestamp $out
  }
  default {
    error "VIEWS_OUT must name a .lib or an .sdc file, not $out"
  }
}
