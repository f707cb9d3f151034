# ==============================================================================
# tapcell.tcl
# Rows cut around the SRAMs
# ==============================================================================

# The kit needs no taps. Rows are cut 10 um above and below each SRAM, matching
# its keep-out, and 15 um to either side, which clears the 30 um gaps between
# the SRAMs of a row. Rows left in a gap would get Metal1 rails that no
# TopMetal1 stripe reaches.
cut_rows -halo_width_x 15 -halo_width_y 10
