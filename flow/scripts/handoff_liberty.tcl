# ==============================================================================
# handoff_liberty.tcl : timing view of the block at one corner
# ==============================================================================

set corner $::env(CTX_CORNER)
set view   $::env(CTX_HANDOFF)/ashtarak_ctx.$corner.lib

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------
# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output delays.
read_db $::env(CTX_HANDOFF_DB)
foreach library $::env(CTX_LIBERTY) {
  read_liberty $library
}
read_spef $::env(CTX_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CTX_VIEW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
write_timing_model -library_name ashtarak_ctx_$corner -cell_name ashtarak_ctx $view.tmp

set handle [open $view.tmp]
set body   [read $handle]
close $handle

set handle [open $view w]
puts $handle "/* ashtarak_ctx at $corner, functional mode. Scan shift and capture are not modelled. */"
puts -nonewline $handle $body
close $handle
file delete $view.tmp
