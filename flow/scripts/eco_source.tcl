# ==============================================================================
# eco_source.tcl : the routed source's state, first session of the ECO
# ==============================================================================

# With the flow's SDC, where every clock reaches its tree, this writes each
# net's pins and each cell (CTX_ECO_STATE), the clock nets by name
# (CTX_ECO_CLOCKS) and the snapshot of their wires and cells
# (CTX_ECO_SNAPSHOT) that the round is checked against.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(CTX_ROOT)/flow/scripts/eco_wires.tcl

log_cmd read_db $::env(CTX_ECO_SOURCE)
set ::clock_tree_built 1
read_sdc $::env(CTX_FLOW_SDC)
set_propagated_clock [all_clocks]

set clock_nets [eco_find_clock_nets]
eco_write_state $::env(CTX_ECO_STATE)
eco_snapshot $::env(CTX_ECO_SNAPSHOT) $clock_nets
set handle [open $::env(CTX_ECO_CLOCKS) w]
foreach net $clock_nets {
  puts $handle [$net getName]
}
close $handle
puts "eco_source: [llength $clock_nets] clock nets of [llength [[ord::get_db_block] getNets]] nets"
