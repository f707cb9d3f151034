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
# itself and the slow and fast views scale its capacitance by 1.12 and 0.88
# (extract.tcl), as the repair on the routed layout does. Via resistance is
# set per cut.
source [file join [file dirname [file normalize [info script]]] extract.tcl]
extract_nominal_spef $views/${design}_typ.spef
foreach corner {slow fast} {
  write_corner_spef $views/${design}_typ.spef $corner $views/${design}_$corner.spef
}
