# ==============================================================================
# place_checks.tcl : constraints, macros and supplies of the placed design
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block  [ord::get_db_block]
set failed {}

proc verdict {name passed detail} {
  global failed
  puts [format "%s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    lappend failed $name
  }
}

# ------------------------------------------------------------------------------
# Constraints: unconstrained endpoints under the flow SDC
# ------------------------------------------------------------------------------
# The timer counts an endpoint that only an unclocked port reaches as
# unconstrained, even where set_max_delay bounds it, as for a reset pin
# sampled by a synchronizer. Such an endpoint passes if a bounded path ends
# there. Registers without a clock always fail.
set open {}
foreach problem [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  set bounded_kind [string match "*unconstrained endpoints*" [lindex $problem 0]]
  foreach object [lrange $problem 1 end] {
    set pins [concat [get_pins -quiet $object] [get_ports -quiet $object]]
    if {$bounded_kind && [llength $pins] && [llength [find_timing_paths -path_delay max -to $pins]]} {
      continue
    }
    lappend open "$object ([lindex $problem 0])"
  }
}
verdict constrained [expr {![llength $open]}] \
  "[llength $open] unconstrained endpoints or unclocked registers[expr {[llength $open] ? ", first: [lindex $open 0]" : ""}]"

# ------------------------------------------------------------------------------
# Constraints: names that match nothing
# ------------------------------------------------------------------------------
# Each query of the committed SDCs must find something. The queries are
# wrapped while the files are read. The files pile up in this session, so
# this comes after the check above, which reads the flow SDC alone.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query ::ctx_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [ctx_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
foreach mode {flow func shift capture} {
  read_sdc $::env(CTX_ROOT)/constraints/ashtarak_ctx_$mode.sdc
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$query {}
  rename ::ctx_$query ::$query
}
verdict sdc_names [expr {![llength $unmatched]}] \
  "[llength $unmatched] queries match nothing[expr {[llength $unmatched] ? ", first: [lindex $unmatched 0]" : ""}]"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
set illegal {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend illegal "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "$name leaves the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend illegal "$name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin] && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin]} {
      lappend illegal "$name overlaps $other"
    }
  }
  lappend boxes $name $box
}
verdict macros [expr {[llength $boxes] == 16 && ![llength $illegal]}] \
  "[expr {[llength $boxes] / 2}] macros, [llength $illegal] faults[expr {[llength $illegal] ? ", first: [lindex $illegal 0]" : ""}]"

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------
set floating {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set type [[$term getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend floating "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
verdict supply_pins [expr {![llength $floating]}] \
  "[llength $floating] supply pins off their net[expr {[llength $floating] ? ", first: [lindex $floating 0]" : ""}]"

foreach net {VDD VSS} {
  set code [catch {check_power_grid -net $net} message]
  verdict grid_$net [expr {!$code}] [expr {$code ? $message : "every shape and instance reaches the grid"}]
}

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set counts [dict create macros 0 taps 0 cells 0]
set area   [dict create macros 0.0 taps 0.0 cells 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [expr {[$master isBlock] ? "macros" : ([$master getType] eq "CORE_WELLTAP" ? "taps" : "cells")}]
  dict incr counts $kind
  dict set area $kind [expr {[dict get $area $kind] + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_width  [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]
set used [expr {[dict get $area macros] + [dict get $area taps] + [dict get $area cells]}]

set summary [open $::env(REPORTS_DIR)/place_summary.txt w]
puts $summary [format "core            %.2f x %.2f um, %.3f mm2" $core_width $core_height [expr {$core_width * $core_height / 1e6}]]
puts $summary [format "utilization     %.1f %% (cells, taps and macros over the core)" [expr {100.0 * $used / ($core_width * $core_height)}]]
puts $summary [format "instances       %d placed: %d cells, %d taps, %d macros" \
  [expr {[dict get $counts cells] + [dict get $counts taps] + [dict get $counts macros]}] \
  [dict get $counts cells] [dict get $counts taps] [dict get $counts macros]]
puts $summary [format "cell area       %.0f um2 cells, %.0f um2 taps, %.0f um2 macros" \
  [dict get $area cells] [dict get $area taps] [dict get $area macros]]
close $summary
puts [exec cat $::env(REPORTS_DIR)/place_summary.txt]

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $failed]} {
  error "place_checks: [llength $failed] checks failed: [join $failed {, }]"
}
puts "place_checks: every check passed"
