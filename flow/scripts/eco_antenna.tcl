# ==============================================================================
# eco_antenna.tcl : one antenna round of the repair round, in a session of its own
# ==============================================================================

# Reads the routed repair (CTX_ECO_IN) and writes nothing when no net breaks
# the antenna rule. Otherwise it repairs the nets with diodes, routes them
# in detail and writes CTX_ECO_OUT. The clock nets keep their FIXED wires,
# and the round stops if any of them loses its wire.
#
# A net that still breaks the rule with diodes on it cannot take more
# (GRT-0243). Where its driver is a buffer and one gate is over the
# limit, the buffer moves along the line from its own input's driver to
# the gate, to antenna_reach microns from the gate, or to half its
# distance from the gate if it stands nearer already: the wire to the
# gate shortens, and the wire to the buffer's larger input gate grows
# (runs E4 and E6). Where the gate is an SRAM, whose centre lies deep
# inside the macro, the buffer goes instead to macro_clear microns outside
# the macro edge nearest the pin, in line with the pin: measured from the
# centre, it landed on the bank in S34b, and the new wire ran round the
# bank and never reached the pin.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(CTX_ROOT)/flow/scripts/eco_wires.tcl

set round         $::env(CTX_ECO_ROUND)
set antenna_reach 300.0
set macro_clear   20.0
set summary [open $::env(REPORTS_DIR)/eco.txt a]

log_cmd read_db $::env(CTX_ECO_IN)
source $::env(FASTROUTE_TCL)
source $::env(CTX_ROOT)/flow/scripts/route_setup.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set clock_nets [eco_clock_nets]

set report $::env(REPORTS_DIR)/eco_antennas_$round.log
set count [check_antennas -report_file $report]
puts $summary "eco antenna round $round: $count nets over the rule"
puts "eco: antenna round $round, $count nets over the rule"
if {$count == 0} {
  close $summary
  exit
}

# ------------------------------------------------------------------------------
# Violating pins
# ------------------------------------------------------------------------------
# The report names each net, then each pin with its layers; a layer over
# its ratio carries (VIOLATED).
proc violating_pins {report} {
  set handle [open $report]
  set pins [dict create]
  set net ""
  set pin ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line - net]} {
      set pin ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line - pin]} {
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$net eq "" || $pin eq ""} {
        error "eco: violation outside a net and pin in $report: $line"
      }
      dict lappend pins $net $pin
    }
  }
  close $handle
  return [dict map {net list} $pins {lsort -unique $list}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getInst]
    }
  }
  return ""
}

set pins [violating_pins $report]
if {[dict size $pins] != $count} {
  error "eco: check_antennas counted $count nets, its report names [dict size $pins]"
}

# ------------------------------------------------------------------------------
# Buffers moved toward the gate on nets that carry diodes
# ------------------------------------------------------------------------------
set moved {}
dict for {name net_pins} $pins {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name of $report is missing"
  }
  if {$net in $clock_nets} {
    error "eco: clock net $name breaks the antenna rule"
  }
  set diodes [llength [lmap term [$net getITerms] {expr {[[[$term getInst] getMaster] getType] eq "CORE_ANTENNACELL" ? $term : [continue]}}]]
  if {!$diodes} {
    continue
  }
  set buffer [driver_of $net]
  if {$buffer eq "" || ![string match sky130_fd_sc_hd__buf_* [[$buffer getMaster] getName]] || [llength $net_pins] != 1} {
    puts "eco: net $name keeps its violation with $diodes diodes: its driver is no buffer, or several pins are over"
    continue
  }
  set gate [$block findInst [file dirname [lindex $net_pins 0]]]
  set input [[$buffer findITerm A] getNet]
  if {$gate eq "NULL" || $input eq "NULL" || $input in $clock_nets} {
    error "eco: net $name: gate or input not found"
  }

  # An input port's buffer takes the port as its source (run S42)
  set source [driver_of $input]
  if {$source ne ""} {
    lassign [centre $source] sx sy
  } elseif {[llength [$input getBTerms]] == 1} {
    set box [[lindex [$input getBTerms] 0] getBBox]
    set sx [expr {([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    error "eco: net $name: its buffer's input has neither a driver nor a port"
  }
  lassign [centre $gate]   gx gy
  lassign [centre $buffer] bx by
  set span  [expr {abs($sx - $gx) + abs($sy - $gy)}]
  set now   [expr {abs($bx - $gx) + abs($by - $gy)}]
  set reach [expr {min($antenna_reach * $dbu, $now / 2.0)}]
  if {$reach < 20.0 * $dbu || $span <= $reach} {
    puts "eco: net $name keeps its violation: its buffer is already within 40 um of the gate"
    continue
  }
  set share [expr {$reach / $span}]
  set master [$buffer getMaster]
  set x [expr {int($gx + $share * ($sx - $gx)) - [$master getWidth] / 2}]
  set y [expr {int($gy + $share * ($sy - $gy)) - [$master getHeight] / 2}]
  if {[[$gate getMaster] isBlock]} {
    set pin_term [$gate findITerm [file tail [lindex $net_pins 0]]]
    if {$pin_term eq "NULL"} {
      error "eco: net $name: pin [lindex $net_pins 0] not found on its macro"
    }
    lassign [$pin_term getAvgXY] found px py
    if {!$found} {
      error "eco: net $name: pin [lindex $net_pins 0] has no shape"
    }
    set box [$gate getBBox]
    set clear [expr {int($macro_clear * $dbu)}]
    set sides [lsort -integer -index 0 [list \
      [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $clear - [$master getWidth]}] $py] \
      [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $clear}] $py] \
      [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $clear - [$master getHeight]}]] \
      [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $clear}]]]]
    lassign [lindex $sides 0] - x y
    set reach [expr {abs($x - $px) + abs($y - $py)}]
  }
  puts [format "eco: net %s (%d diodes): buffer %s moved from %.1f %.1f to %.1f %.1f um, %.1f um from the gate" \
    $name $diodes [$buffer getName] [expr {$bx / double($dbu)}] [expr {$by / double($dbu)}] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$reach / $dbu}]]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend moved [list $buffer $net $input]
}

if {[llength $moved]} {
  set moving [lmap item $moved {lindex $item 0}]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moving} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  set blockages [eco_block_clock_shapes $::env(CTX_ECO_CLOCK_MET1)]
  log_cmd detailed_placement
  eco_unblock $blockages
  set over [eco_cells_on_clock_shapes $::env(CTX_ECO_CLOCK_MET1) $moving]
  if {[llength $over]} {
    error "eco: moved buffers lie under clock wires on met1: $over"
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach item $moved {
    foreach net [lrange $item 1 2] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  log_cmd global_route -allow_congestion -congestion_iterations 30
  if {[clock_nets_without_wire "antenna round $round buffer moves"]} {
    error "eco: moving buffers took the wires of clock nets"
  }
  puts $summary "eco antenna round $round: [llength $moved] buffers moved toward their gates"
}

# ------------------------------------------------------------------------------
# Diodes and detailed route
# ------------------------------------------------------------------------------
# The diodes are legalized with the same blockages
set blockages [eco_block_clock_shapes $::env(CTX_ECO_CLOCK_MET1)]
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
# repair_antennas leaves a wire built from the global route on a net that
# had none, and the detailed router keeps that wire as it is, without a
# marker where it falls short of a pin: in S34c the read address pin
# addr1[7] of scatter bank 3 stayed open 14 um above such a wire, and a
# session that destroyed it first routed the pin (probe Q14). Those wires
# are destroyed again before the detailed route.
set unwired {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    lappend unwired $net
  }
}
repair_antennas
eco_unblock $blockages
set rewired 0
foreach net $unwired {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "eco: antenna round $round, [llength $unwired] nets without a wire before the diode repair, $rewired wires it left on them destroyed"
puts $summary "eco antenna round $round: $rewired wires left by the diode repair on nets without one destroyed before the detailed route"
set diodes [lmap inst [$block getInsts] {expr {[dict exists $before_repair [$inst getName]] ? [continue] : $inst}}]
set over [eco_cells_on_clock_shapes $::env(CTX_ECO_CLOCK_MET1) $diodes]
if {[llength $over]} {
  error "eco: diodes lie under clock wires on met1: [lrange $over 0 9]"
}
if {[clock_nets_without_wire "antenna repair $round"]} {
  error "eco: repair_antennas took the wires of clock nets"
}
set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
file delete $drc_report
set obstructions [eco_obstruct_wide_clocks $::env(CTX_ECO_WIDE_SHAPES)]
set retried [eco_detailed_route [eco_route_args $drc_report] $::env(REPORTS_DIR)/eco_antenna_${round}_route.log $clock_nets \
  $obstructions $::env(CTX_ECO_OUT)]
if {[llength $retried]} {
  puts $summary "eco antenna round $round: DRT-1231 on [llength $retried] nets, whose wires were destroyed and routed again: $retried"
}
puts "eco: detailed route after antenna round $round left [markers $drc_report] violations"
puts $summary "eco antenna round $round: detailed route left [markers $drc_report] violations"
close $summary
