# ==============================================================================
# eco.tcl : slew, load and timing repair on the routed block
# ==============================================================================

# The round runs in sessions: extraction of the source per corner, the
# source's state (eco_source.tcl), design repair on the flow's SDC and
# timing repair on each sign-off mode's SDC (eco_mode.tcl), then in this
# session, with the clock wires held as FIXED wires (eco_wire_type.py),
# legalization of the new and resized cells, global routing of every net
# and detailed routing of the changed nets, and the comparison of the
# clock wires and cells with the source (eco_check.tcl).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(CTX_ROOT)/flow/scripts/eco_wires.tcl

set summary [open $::env(REPORTS_DIR)/eco.txt w]
set source  $::env(CTX_ECO_SOURCE)
set work    $::env(RESULTS_DIR)

# ------------------------------------------------------------------------------
# Repair per mode
# ------------------------------------------------------------------------------
# The source is extracted, its state is written with the flow's SDC, and
# each repair runs in a session of its own: design repair on the flow's
# SDC, then setup and hold in func and capture, and hold in shift.
set ::env(CTX_ECO_STATE)    $work/eco_source_state.txt
set ::env(CTX_ECO_SNAPSHOT) $work/eco_before.txt
set ::env(CTX_ECO_CLOCKS)   $work/eco_clock_nets.txt
#
# With CTX_ECO_RESUME set to 1, the sessions whose results are present are
# not run again, for a round restarted after a change to the later steps.
set resume [expr {[info exists ::env(CTX_ECO_RESUME)] && $::env(CTX_ECO_RESUME)}]
if {$resume && [file exists $work/eco_before_slow.spef] && [file exists $work/eco_before_fast.spef]} {
  puts "eco: extraction of the source kept"
} else {
  log_cmd extract_corners before $source
}
if {$resume && [file exists $::env(CTX_ECO_CLOCKS)]} {
  puts "eco: state of the source kept"
} else {
  log_cmd exec $::env(OPENROAD_EXE) -no_init -no_splash -threads 1 -exit \
    $::env(CTX_ROOT)/flow/scripts/eco_source.tcl >@ stdout 2>@ stderr
}

set input $source
foreach {mode steps} {flow design func {setup hold} capture {setup hold} shift hold} {
  set output $work/eco_$mode.odb
  if {$resume && [file exists $output]} {
    puts "eco: $output kept"
  } else {
    file delete $output
    log_cmd exec env CTX_ECO_MODE=$mode CTX_ECO_STEPS=$steps CTX_ECO_IN=$input CTX_ECO_OUT=$output \
      CTX_ECO_SPEF=$work/eco_before \
      $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
      $::env(CTX_ROOT)/flow/scripts/eco_mode.tcl >@ stdout 2>@ stderr
  }
  set handle [open $::env(REPORTS_DIR)/eco_$mode.txt]
  foreach line [split [string trim [read $handle]] "\n"] {
    puts $summary "eco $line"
  }
  close $handle
  set input $output
}

# ------------------------------------------------------------------------------
# Held clock wires
# ------------------------------------------------------------------------------
# The detailed router never rips up a net whose wire is FIXED. The clock
# nets' wires get that type in a Python session (eco_wire_type.py), which
# can read every step of a wire, and get the type ROUTED back once the
# changed nets are routed.
set held $work/eco_held.odb
file delete $held
log_cmd exec $::env(OPENROAD_EXE) -python -no_splash -exit $::env(CTX_ROOT)/flow/scripts/eco_wire_type.py \
  $input $held $::env(CTX_ECO_CLOCKS) FIXED >@ stdout 2>@ stderr
set ::env(CTX_ECO_CLOCK_MET1) $work/eco_clock_met1.txt
log_cmd exec $::env(OPENROAD_EXE) -python -no_splash -exit $::env(CTX_ROOT)/flow/scripts/eco_clock_shapes.py \
  $held $::env(CTX_ECO_CLOCKS) met1 $::env(CTX_ECO_CLOCK_MET1) >@ stdout 2>@ stderr
# The shapes on met3 and met4 of the clock nets with a non-default rule
set ::env(CTX_ECO_WIDE_SHAPES) {}
foreach layer {met3 met4} {
  log_cmd exec $::env(OPENROAD_EXE) -python -no_splash -exit $::env(CTX_ROOT)/flow/scripts/eco_clock_shapes.py \
    $held $::env(CTX_ECO_CLOCKS) $layer $work/eco_wide_clock_$layer.txt wide >@ stdout 2>@ stderr
  lappend ::env(CTX_ECO_WIDE_SHAPES) $layer $work/eco_wide_clock_$layer.txt
}

# ------------------------------------------------------------------------------
# Flow constraints
# ------------------------------------------------------------------------------
log_cmd read_db $held
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# The port budgets count from the mean clock arrival, which the SDC finds
# once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CTX_FLOW_SDC)
set_propagated_clock [all_clocks]

# The resizer estimates only the nets that it changes, from Steiner trees,
# and the rest keep their extracted parasitics. Trees built from the
# database's global routes stop repair_design on this block (RSZ-0074, a
# route found to one of two pins).
eco_read_state $::env(CTX_ECO_STATE)
eco_parasitics $work/eco_before [eco_changed_nets pins_before]
report_corners repaired

# ------------------------------------------------------------------------------
# Fillers
# ------------------------------------------------------------------------------
set clock_nets [eco_clock_nets]
source $::env(FASTROUTE_TCL)
source $::env(CTX_ROOT)/flow/scripts/route_setup.tcl
log_cmd remove_fillers

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
# Cells that the repair left as they were are locked, so that only new and
# resized cells move. A tie cell keeps one free site on either side
# (cell_padding.tcl), which the legalizer checks on locked cells as well
# (DPL-0033): the flow's antenna repair after detailed routing had put a
# diode against one in S34. Such a tie cell stays free, so that the
# legalization moves it, and its net, whose pins then moved, is routed again.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_spans [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
proc tie_cell_crowded {inst} {
  set box [$inst getBBox]
  foreach span [dict get $::row_spans [$box yMin]] {
    lassign $span low high other
    if {$other ne $inst && $low < [$box xMax] + $::site_width && $high > [$box xMin] - $::site_width} {
      return 1
    }
  }
  return 0
}
set locked {}
set crowded_ties {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell_before($name)] && [lindex $cell_before($name) 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" && [tie_cell_crowded $inst]} {
      lappend crowded_ties $name
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] cells locked, [expr {[llength [$block getInsts]] - [llength $locked]}] free or fixed"
puts "eco: [llength $crowded_ties] tie cells without a free site beside them left free: [lrange $crowded_ties 0 9]"

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set blockages [eco_block_clock_shapes $::env(CTX_ECO_CLOCK_MET1)]
log_cmd detailed_placement
eco_unblock $blockages
set free [lmap inst [$block getInsts] {expr {[$inst getPlacementStatus] eq "PLACED" ? $inst : [continue]}}]
set over [eco_cells_on_clock_shapes $::env(CTX_ECO_CLOCK_MET1) $free]
if {[llength $over]} {
  error "eco: [llength $over] legalized cells lie under clock wires on met1: [lrange $over 0 9]"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# A net whose pins changed or moved loses its wire and is routed again.
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[info exists pins_before($name)] && $pins_before($name) eq [eco_net_pins $net]} {
    continue
  }
  if {[lsearch -exact $clock_nets $net] >= 0} {
    error "eco: clock net $name has other pins than in the source"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend changed $name
}

# A net that broke a slew or load limit in the source's extraction, and
# whose wire runs more than half again its pins' box and 100 um beyond it,
# loses its wire too, so that it gets a new global route. The repair
# sessions estimate a net from a Steiner tree and leave such a net as it
# is: in run S10 u_regs/net12108 ran 2,957 um for a box of 706 um (1.98 ns
# of slew at ss), and the read data pin dout1[9] of a scatter SRAM drove
# 449 um of wire for 90 um (98.92 fF against 27.56 fF), probe Q6.
set detoured {}
foreach name [eco_limit_nets $::env(REPORTS_DIR)/eco_flow_limits.rpt] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [lsearch -exact $changed $name] >= 0 || [lsearch -exact $clock_nets $net] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set length [eco_wire_length $wire]
  set box [eco_pin_box $net]
  puts [format "eco: %s over its limit in the source, wire %.1f um for a box of %.1f um" $name $length $box]
  if {[eco_detoured $net]} {
    odb::dbWire_destroy $wire
    lappend changed $name
    lappend detoured $name
  }
}
puts "eco: [llength $detoured] nets over a limit with long wires lose them: $detoured"
puts $summary "eco detours: [llength $detoured] nets over a limit with wires over 1.5 times their box lose them: $detoured"
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists cell_before($name)] || $cell_before($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    lappend changed_cells $name
  }
}
puts "eco: [llength $changed] nets and [llength $changed_cells] cells changed"
# Every net is routed globally, so that each changed net has guides. The
# detailed router keeps the wires of the other nets in its first
# iterations and moves one later only to clear a marker. An incremental
# global route, started before the legalization, left 66 of the changed
# nets without guides (run E3b): those that the repair sessions had added
# before it was watching, among them long repeater nets that cross an
# SRAM, and it routed none of them in a second pass either.
log_cmd global_route -allow_congestion -congestion_iterations 30 \
  -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

# A changed net still without a guide gets guides over the box of its
# pins' shapes, widened to whole global-route cells, on met1 to met3.
proc snap {values low high} {
  set below [lindex $values 0]
  set above [lindex $values end]
  foreach value $values {
    if {$value <= $low} {
      set below $value
    }
  }
  foreach value [lreverse $values] {
    if {$value >= $high} {
      set above $value
    }
  }
  return [list $below $above]
}
set grid   [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set guided {}
foreach name $changed {
  set net [$block findNet $name]
  if {[llength [$net getGuides]] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  lassign [snap $grid_x [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]] x1 x2
  lassign [snap $grid_y [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]] y1 y2
  foreach layer {met1 met2 met3} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    odb::dbGuide_create $net $tech_layer $tech_layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
  }
  lappend guided $name
}
puts "eco: [llength $guided] changed nets without a global route got guides over their pins"
puts $summary "eco guides: [llength $guided] changed nets without a global route got guides over their pins"

# Each net's wire as it stands, to find the nets that the detailed router
# moves besides the changed ones
set wire_sums [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set wire [$net getWire]
    dict set wire_sums [$net getName] [expr {$wire eq "NULL" ? {} : [zlib crc32 [eco_wire_data $wire]]}]
  }
}

set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set route_args [eco_route_args $drc_report]

clock_nets_without_wire "global route"
file delete $drc_report
set obstructions [eco_obstruct_wide_clocks $::env(CTX_ECO_WIDE_SHAPES)]
set first $work/eco_routed_first.odb
set retried [eco_detailed_route $route_args $::env(REPORTS_DIR)/eco_detailed_route.log $clock_nets $obstructions $first]
if {[llength $retried]} {
  lappend changed {*}$retried
  puts $summary "eco route: DRT-1231 on [llength $retried] nets, whose wires were destroyed and routed again: $retried"
}
puts "eco: detailed route left [markers $drc_report] violations"

# ------------------------------------------------------------------------------
# Antenna rounds and the finish, in sessions of their own
# ------------------------------------------------------------------------------
# In this session, repair_antennas took the wires of 21 clock nets that it
# did not repair and left them unrouted (run E3), while the same call on
# the same database in a new session took only the wires of the nets that
# it repaired (run E4). So the routed database is written here, each
# antenna round runs in a session of its own (eco_antenna.tcl), and the
# fill, the check against the source and the extraction follow in another
# (eco_finish.tcl), which reads the changed nets and the wire checksums
# written here. The routed database was written by the route's own
# session.
set ::env(CTX_ECO_CHANGED)   $work/eco_changed.txt
set ::env(CTX_ECO_WIRE_SUMS) $work/eco_wire_sums.txt
write_names $::env(CTX_ECO_CHANGED) $changed
set handle [open $::env(CTX_ECO_WIRE_SUMS) w]
dict for {name sum} $wire_sums {
  puts $handle [list $name $sum]
}
close $handle
close $summary

set input $first
for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
  set output $work/eco_antenna_$round.odb
  file delete $output
  log_cmd exec env CTX_ECO_ROUND=$round CTX_ECO_IN=$input CTX_ECO_OUT=$output \
    $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
    $::env(CTX_ROOT)/flow/scripts/eco_antenna.tcl >@ stdout 2>@ stderr
  if {![file exists $output]} {
    # No antenna violation was left: the round wrote nothing
    break
  }
  set input $output
}
log_cmd exec env CTX_ECO_IN=$input CTX_ECO_ROUNDS=[expr {$round - 1}] \
  $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
  $::env(CTX_ROOT)/flow/scripts/eco_finish.tcl >@ stdout 2>@ stderr
