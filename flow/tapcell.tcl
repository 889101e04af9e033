# ==============================================================================
# tapcell.tcl : rows cut around the SRAMs and their halos
# ==============================================================================

# The kit needs no taps. Rows under the halos are removed, so that no cell is
# placed within the halo of an SRAM.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
