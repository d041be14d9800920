# ==============================================================================
# eco_finish.tcl : the routed repair checked, filled, compared with the source
# ==============================================================================

# Reads the last antenna round's database (CTX_ECO_IN), lists the nets
# whose wires changed, fills, connects the supplies, gives the clock wires
# the type ROUTED back, compares the clock wires and cells with the source
# (eco_check.tcl) and writes 6_1_fill, then extracts it at both corners
# and reports its slack and limits.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(CTX_ROOT)/flow/scripts/eco_wires.tcl

set summary [open $::env(REPORTS_DIR)/eco.txt a]
set antenna_rounds $::env(CTX_ECO_ROUNDS)
log_cmd read_db $::env(CTX_ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CTX_FLOW_SDC)
set_propagated_clock [all_clocks]
set clock_nets [eco_clock_nets]
set changed [read_names $::env(CTX_ECO_CHANGED)]
set wire_sums [dict create]
foreach line [split [string trim [read [set handle [open $::env(CTX_ECO_WIRE_SUMS)]]]] "\n"] {
  dict set wire_sums {*}$line
}
close $handle
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt

set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log]
puts "eco: $antennas nets over the antenna rule after $antenna_rounds antenna rounds"
puts $summary "eco: $antennas nets over the antenna rule after $antenna_rounds antenna rounds"
log_cmd write_db $::env(RESULTS_DIR)/eco_routed_held.odb
set count [markers $drc_report]
if {$count} {
  error "eco: detailed route left $count violations, see $drc_report"
}
if {![design_is_routed -verbose]} {
  error "eco: the design has unrouted nets"
}

# The changed nets and any other net whose wire the router moved
set rerouted $changed
set moved {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  set sum  [expr {$wire eq "NULL" ? {} : [zlib crc32 [eco_wire_data $wire]]}]
  if {![dict exists $wire_sums $name] || [dict get $wire_sums $name] ne $sum} {
    if {[lsearch -exact $changed $name] < 0} {
      lappend moved $name
    }
  }
}
lappend rerouted {*}$moved
set ::env(CTX_ECO_REROUTED) $::env(RESULTS_DIR)/eco_rerouted.txt
set ::env(CTX_ECO_MOVED)    $::env(RESULTS_DIR)/eco_moved.txt
write_names $::env(CTX_ECO_REROUTED) $rerouted
write_names $::env(CTX_ECO_MOVED) $moved
puts "eco: [llength $changed] changed nets routed, [llength $moved] other nets moved by the detailed router, $antenna_rounds antenna rounds"
puts $summary "eco routed: [llength $changed] changed nets, [llength $moved] other nets moved by the detailed router, $antenna_rounds antenna rounds"

# ------------------------------------------------------------------------------
# Fill and supplies
# ------------------------------------------------------------------------------
log_cmd filler_placement $::env(FILL_CELLS)
check_placement
source $::env(CTX_ROOT)/flow/scripts/supply_connect.tcl

# ------------------------------------------------------------------------------
# Held wires and cells checked
# ------------------------------------------------------------------------------
# The written database is compared with the source in a session of its own,
# and becomes 6_1_fill only if it passes.
set candidate $::env(RESULTS_DIR)/eco_unchecked.odb
log_cmd write_db $::env(RESULTS_DIR)/eco_filled_held.odb
log_cmd exec $::env(OPENROAD_EXE) -python -no_splash -exit $::env(CTX_ROOT)/flow/scripts/eco_wire_type.py \
  $::env(RESULTS_DIR)/eco_filled_held.odb $candidate $::env(CTX_ECO_CLOCKS) ROUTED >@ stdout 2>@ stderr
set ::env(CTX_ECO_CHECK_DB)     $candidate
set ::env(CTX_ECO_CHECK_BEFORE) $::env(RESULTS_DIR)/eco_before.txt
log_cmd exec $::env(OPENROAD_EXE) -no_init -no_splash -threads 1 -exit \
  $::env(CTX_ROOT)/flow/scripts/eco_check.tcl >@ stdout 2>@ stderr
file rename -force $candidate $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
log_cmd extract_corners after $::env(RESULTS_DIR)/6_1_fill.odb
foreach corner {slow fast} {
  log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/eco_after_$corner.spef
}
report_corners after
close $summary
