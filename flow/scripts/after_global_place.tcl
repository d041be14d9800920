# ==============================================================================
# after_global_place.tcl : OCC cells and scan chains after global placement
# ==============================================================================

source $::env(CTX_ROOT)/flow/scripts/occ_place.tcl
source $::env(CTX_ROOT)/flow/scripts/scan_stitch.tcl
