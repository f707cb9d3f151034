# =============================================================================
# power_idle.tcl
# Power of the idle window at the typical corner
# =============================================================================

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib

# -----------------------------------------------------------------------------
# Libraries and database
# -----------------------------------------------------------------------------

read_db $::env(IDLE_ODB)
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set block  [ord::get_db_block]
set macros [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
foreach macro $macros {
  read_liberty $sram_lib/${macro}_typ_1p20V_25C.lib
}

# -----------------------------------------------------------------------------
# Parasitics and constraints
# -----------------------------------------------------------------------------

# The SPEF may name its hierarchy divider, which the reader must use.
set spef    $::env(IDLE_SPEF)
set handle  [open $spef]
set divider /
for {set count 0} {$count < 40 && [gets $handle line] >= 0} {incr count} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
    break
  }
}
close $handle
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Functional mode with scan_mode and scan_en held at 0, clocks propagated
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(IDLE_SDC)

# -----------------------------------------------------------------------------
# Activity of the idle window
# -----------------------------------------------------------------------------

read_vcd -scope $::env(IDLE_SCOPE) $::env(IDLE_VCD)
report_activity_annotation
report_power -digits 5
report_power -format json -digits 5 > $::env(IDLE_JSON)
