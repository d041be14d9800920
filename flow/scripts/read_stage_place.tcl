# ==============================================================================
# read_stage_place.tcl : read data registers at their SRAM's output pins
# ==============================================================================

# Sourced in after_global_place.tcl, after occ_place.tcl and before the
# scan chains are stitched by location, so that the chains follow the new
# places (trial P5b, runs/p5_read_stage.rst). Each SRAM gives its read
# data after the falling edge of the clock, so the path from dout to the
# bank_data register has half a cycle.
# Global placement put the gather's bank_data registers near the rotation
# that reads them, up to 14 repeaters from their SRAM (run S6). Each such
# register moves to the SRAM pin that drives its D input, just outside the
# macro's halo on the pin's side, and the full-cycle path to the rotation
# carries the distance instead (run P5b).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set outside [expr {int(12.0 * $dbu)}]
set moved 0
set removed 0
foreach inst [$block getInsts] {
  if {![regexp {^u_(gather|scatter)/bank_data\\?\[\d+\\?\]} [$inst getName]]} {
    continue
  }
  # The D input's driver, through the chain of single-load buffers that
  # the floorplan's repair put on the long wire; such a chain is removed,
  # since the register now sits at the pin
  set d_term [$inst findITerm D]
  set net [$d_term getNet]
  set pin ""
  set chain {}
  for {set level 0} {$level < 32 && $pin eq ""} {incr level} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq "" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
      break
    }
    if {[[[$driver getInst] getMaster] isBlock]} {
      set pin $driver
    } elseif {[regexp {__(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
      lappend chain [$driver getInst]
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      break
    }
  }
  if {$pin eq ""} {
    error "read_stage_place: no SRAM pin found behind [$inst getName]/D"
  }
  if {[llength $chain]} {
    set old_net [$d_term getNet]
    $d_term disconnect
    $d_term connect [$pin getNet]
    foreach buffer $chain {
      set out [[$buffer findITerm X] getNet]
      odb::dbInst_destroy $buffer
      if {[llength [$out getITerms]] == 0} {
        odb::dbNet_destroy $out
      }
    }
    incr removed [llength $chain]
  }
  lassign [$pin getAvgXY] found x y
  set box [[$pin getInst] getBBox]
  set sides [list \
    [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $outside - [[$inst getMaster] getWidth]}] $y] \
    [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $outside}] $y] \
    [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $outside - [[$inst getMaster] getHeight]}]] \
    [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $outside}]]]
  lassign [lindex [lsort -integer -index 0 $sides] 0] - new_x new_y
  $inst setLocation $new_x $new_y
  incr moved
}
if {$moved == 0} {
  error "read_stage_place: no bank_data register found"
}
puts "read_stage_place: $moved read data registers moved to their SRAM pins, $removed buffers between them removed"
