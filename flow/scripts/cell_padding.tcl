# ==============================================================================
# cell_padding.tcl : spacing for tie cells before legalization
# ==============================================================================

# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks the npc.2 rule, so
# it gets one site of space on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
