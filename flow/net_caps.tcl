# ==============================================================================
# net_caps.tcl
# Capacitance of named nets, global route or extracted
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CAPS_ODB)
set ::clock_tree_built 1
read_sdc $::env(CAPS_SDC)
source $::env(LAYER_PARASITICS_FILE)

# CAPS_SPEF is the slow corner's file of an extraction (flow/extract.tcl),
# such as the repair stage's *_slow.spef: the nominal file read here would
# set nominal capacitance against the slow corner's estimate.
if {[env_var_exists_and_non_empty CAPS_SPEF]} {
  source [file join [file dirname [file normalize [info script]]] extract.tcl]
  if {[spef_cap_scale $::env(CAPS_SPEF)] != [corner_cap_scale slow]} {
    error "$::env(CAPS_SPEF) carries capacitance factor [spef_cap_scale $::env(CAPS_SPEF)], not the slow corner's [corner_cap_scale slow]"
  }
  read_spef -corner slow $::env(CAPS_SPEF)
  set source extracted
} else {
  estimate_parasitics -global_routing
  set source global_route
}

set handle [open $::env(CAPS_OUT) w]
foreach pattern $::env(CAPS_NETS) {
  foreach net [get_nets -quiet $pattern] {
    set name [get_full_name $net]
    set pins [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $pins] == 0} {
      continue
    }
    with_output_to_variable report "report_net -corner slow -digits 4 {$name}"
    if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $report -> low high]} {
      error "net_caps: no wire capacitance reported for $name"
    }
    puts $handle [format "%s %s %s" $source $name [expr {$high eq "" ? $low : $high}]]
  }
}
close $handle
