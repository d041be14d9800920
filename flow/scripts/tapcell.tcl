# ==============================================================================
# tapcell.tcl : well taps and macro keep-outs
# ==============================================================================

# Rows inside the halo are cut, which keeps cells off the macro edges
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x $halo_x -halo_width_y $halo_y
