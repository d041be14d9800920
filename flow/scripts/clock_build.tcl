# ==============================================================================
# clock_build.tcl : clock tree alone on the placed design
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

source $::env(CTX_ROOT)/flow/scripts/clock_setup.tcl
repair_clock_inverters
clock_tree_synthesis {*}$::env(CTS_ARGS)

# SRAM clock pins on the register leaves, then delay ahead of early taps
set_propagated_clock [all_clocks]
hang_macro_clocks
balance_taps clock_core_tap_*
balance_taps clock_link_tap_*

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

write_db $::env(RESULTS_DIR)/4_trial.odb
