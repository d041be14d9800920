# ==============================================================================
# occ_place.tcl : OCC cells beside their clock pins
# ==============================================================================

# Each OCC sits in the clock path, so it is moved next to its pin after
# global placement and legalized with the rest. Its flops go with it.
set block [ord::get_db_block]
set core  [$block getCoreArea]

foreach {occ pin} {u_core_occ core_clk u_link_occ link_clk} {
  set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Just inside the core from the pin
  set x [expr {max([$core xMin] + 20000, min([$core xMax] - 20000, $x))}]
  set y [expr {max([$core yMin] + 20000, min([$core yMax] - 20000, $y))}]

  set moved 0
  foreach inst [$block getInsts] {
    if {[string match $occ/* [$inst getName]]} {
      $inst setLocation $x $y
      incr moved
    }
  }
  if {$moved == 0} {
    error "occ_place: no cell of $occ"
  }
  puts [format "occ_place: %d cells of %s moved to %.1f, %.1f um" $moved $occ [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
