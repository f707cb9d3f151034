# ==============================================================================
# views_layout.tcl
# Abstract, netlists and parasitics of the routed block
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

# Cells without a Liberty view are left out of the netlists as fill, so the
# Liberty is read ahead of the database.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(VIEWS_ODB)

set views  $::env(VIEWS_DIR)
set design [[ord::get_db_block] getName]

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

# Each layer that the block draws on is obstructed over the extent of its
# shapes. The block draws nothing on TopMetal2, so the chip routes over it.
log_cmd write_abstract_lef -bloat_occupied_layers $views/$design.lef

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

set physical_only [find_physical_only_masters]
log_cmd write_verilog -remove_cells $physical_only $views/$design.v
log_cmd write_verilog -include_pwr_gnd -remove_cells $physical_only $views/${design}_power.v

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The kit's OpenRCX rules are nominal, so the typical view is the extraction
# itself and the slow and fast views scale its capacitance by 1.12 and 0.88,
# as the repair on the routed layout does. Via resistance is set per cut.
set tech [ord::get_db_tech]
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
log_cmd extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
log_cmd write_spef $views/${design}_typ.spef

set handle [open $views/${design}_typ.spef]
set text   [read $handle]
close $handle
foreach {corner scale} {slow 1.12 fast 0.88} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "no '*C_UNIT 1 PF' line in $views/${design}_typ.spef"
  }
  set handle [open $views/${design}_$corner.spef w]
  puts -nonewline $handle $scaled
  close $handle
}
