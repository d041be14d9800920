# ==============================================================================
# keep_cells.tcl : keep the kit cells that the RTL instantiates
# ==============================================================================

# Clock gates, clock muxes and reset bypasses are kit cells written into the
# wrappers by name (u_*). Synthesis names its own cells otherwise, so the
# name tells them apart. Flops are left free for the scan swap.
set block [ord::get_db_block]
set kept [dict create]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set leaf [lindex [split [$inst getName] /] end]
  if {![string match sky130_fd_sc_hd__* $master] || [string match sky130_fd_sc_hd__*df* $master]} {
    continue
  }
  if {![string match u_* $leaf] && ![string match sky130_fd_sc_hd__*dlclkp_* $master]} {
    continue
  }
  $inst setDoNotTouch 1
  dict incr kept $master
}

dict for {master count} $kept {
  puts [format "keep_cells: %5d %s" $count $master]
}
if {[dict size $kept] == 0} {
  error "keep_cells: no clock gate, clock mux or reset bypass found"
}
