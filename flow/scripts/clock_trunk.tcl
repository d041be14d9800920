# ==============================================================================
# clock_trunk.tcl : core_clk trunk from the OCC to the die centre
# ==============================================================================

# The core_clk tree is built from the die centre, so that no branch runs
# from the north pin to a far corner. A chain of clkbuf_16 carries the OCC
# output there, and the tree builder then starts from the last buffer.
set block  [ord::get_db_block]
set db     [ord::get_db]
set master [$db findMaster sky130_fd_sc_hd__clkbuf_16]
set step   300.0

set occ_mux {}
foreach inst [$block getInsts] {
  if {[string match u_core_occ/* [$inst getName]] && [string match sky130_fd_sc_hd__mux2_* [[$inst getMaster] getName]]} {
    lappend occ_mux $inst
  }
}
if {[llength $occ_mux] != 1} {
  error "clock_trunk: [llength $occ_mux] clock muxes in u_core_occ, one expected"
}
set root_net [[$occ_mux findITerm X] getNet]
set sinks {}
foreach term [$root_net getITerms] {
  if {[$term isInputSignal]} {
    lappend sinks $term
  }
}

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]
set start [$occ_mux getLocation]
set start_x [lindex $start 0]
set start_y [lindex $start 1]
set length [ord::dbu_to_microns [expr {abs($start_x - $centre_x) + abs($start_y - $centre_y)}]]
set count [expr {max(1, int(ceil($length / $step)))}]

set net $root_net
for {set index 0} {$index < $count} {incr index} {
  set share [expr {double($index + 1) / $count}]
  set buffer [odb::dbInst_create $block $master clock_trunk_$index]
  $buffer setLocation [expr {int($start_x + $share * ($centre_x - $start_x))}] \
                      [expr {int($start_y + $share * ($centre_y - $start_y))}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_trunk_net_$index]
  [$buffer findITerm X] connect $net
}

foreach term $sinks {
  $term disconnect
  $term connect $net
}
puts [format "clock_trunk: %d clkbuf_16 over %.0f um, %d sinks moved to %s" $count $length [llength $sinks] [$net getName]]
