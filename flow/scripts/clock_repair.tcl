# ==============================================================================
# clock_repair.tcl : timing repair at both corners after the tree
# ==============================================================================

# The port budgets count from the mean clock arrival, which the SDC finds
# once the tree is built, so the SDC is read again first.
set ::clock_tree_built 1
read_sdc $::env(CTX_FLOW_SDC)
set_propagated_clock [all_clocks]

# SRAM clock pins on the register leaves, long leaves cut, delay ahead of
# early taps, and the axi tree brought to the core_clk arrival
hang_macro_clocks
split_leaves 110
balance_taps clock_core_tap_*
balance_taps clock_link_tap_*
balance_axi
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
source $::env(CTX_ROOT)/flow/scripts/supply_connect.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
