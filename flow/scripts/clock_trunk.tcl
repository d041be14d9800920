# ==============================================================================
# clock_trunk.tcl : OCC output buffers and the core_clk trunk
# ==============================================================================

# The core_clk tree is built from the die centre, so that no branch runs
# from the north pin to a far corner. A chain of clkbuf_16 carries the OCC
# output there, and the tree builder then starts from the last buffer. The
# first buffer stands beside the OCC mux, which is a mux2 and drove the
# long root net slowly (0.72 ns at ss). The link OCC gets such a buffer too.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

# Each clkbuf_16 costs about 0.3 ns at ss however short its wire, so the
# trunk buffers stand up to 900 um apart. Five buffers 280 um apart took
# 1.3 ns over the 840 um to the centre, and two took 0.7 ns.
set step 900.0

proc occ_mux {block occ} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $occ/* [$inst getName]] && [string match sky130_fd_sc_hd__mux2_* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "clock_trunk: [llength $found] clock muxes in $occ, one expected"
  }
  return $found
}

# Buffers from one point to another, the first at the start. The loads of
# the first net move to the last buffer's output, which is returned.
proc buffer_chain {block master name root_net from to count} {
  set loads [lmap term [$root_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  lassign $from from_x from_y
  lassign $to to_x to_y
  set net $root_net
  set nets [list $root_net]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {$count > 1 ? double($index) / ($count - 1) : 0.0}]
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    $buffer setLocation [expr {int($from_x + $share * ($to_x - $from_x))}] [expr {int($from_y + $share * ($to_y - $from_y))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$index]
    [$buffer findITerm X] connect $net
    lappend nets $net
  }
  foreach term $loads {
    $term disconnect
    $term connect $net
  }
  puts [format "clock_trunk: %d clkbuf_16 from %s, %d loads moved to %s" $count [$root_net getName] [llength $loads] [$net getName]]
  return $nets
}

# ------------------------------------------------------------------------------
# core_clk trunk
# ------------------------------------------------------------------------------
set core_mux [occ_mux $block u_core_occ]
set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
set start [$core_mux getLocation]
set length [ord::dbu_to_microns [expr {abs([lindex $start 0] - [lindex $centre 0]) + abs([lindex $start 1] - [lindex $centre 1])}]]
set count [expr {int(ceil($length / $step)) + 1}]

set trunk_nets [buffer_chain $block $master clock_trunk [[$core_mux findITerm X] getNet] $start $centre $count]
set root_net [lindex $trunk_nets 0]
set net [lindex $trunk_nets end]

# ------------------------------------------------------------------------------
# link_clk root buffer
# ------------------------------------------------------------------------------
set link_mux [occ_mux $block u_link_occ]
set link_root [lindex [buffer_chain $block $master clock_link_root [[$link_mux findITerm X] getNet] \
  [$link_mux getLocation] [$link_mux getLocation] 1] end]
