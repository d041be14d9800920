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
# Extraction and reports
# ------------------------------------------------------------------------------
# Each corner is extracted in a session of its own, because extraction
# rewrites the wires in the database and detailed_route then stops on them
# (DRT-1010, non-orthogonal wires). The platform's via resistances are a
# layer off from the kit's (via3 0.38 and via4 0.0058 ohm), so the cut
# layers take sign-off's values per cut first. Both corners run side by
# side.
set via_ohms {
  mcon  9.3
  via   4.5
  via2  3.41
  via3  3.41
  via4  0.38
}

proc extract_corners {stage database} {
  set commands {}
  foreach {corner rules} {slow max fast min} {
    set spef   $::env(RESULTS_DIR)/eco_${stage}_$corner.spef
    set script $::env(RESULTS_DIR)/eco_${stage}_$corner.tcl
    set handle [open $script w]
    puts $handle "read_db $database"
    puts $handle "foreach {layer ohms} {$::via_ohms} {"
    puts $handle "  \[\[ord::get_db_tech\] findLayer \$layer\] setResistance \$ohms"
    puts $handle "}"
    puts $handle "define_process_corner -ext_model_index 0 $corner"
    puts $handle "extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre"
    puts $handle "write_spef $spef"
    close $handle
    file delete $spef
    lappend commands "$::env(OPENROAD_EXE) -no_init -no_splash -threads 2 -exit $script > $::env(RESULTS_DIR)/eco_${stage}_$corner.log 2>&1 & pids=\"\$pids \$!\""
  }
  log_cmd exec sh -c "pids=''; [join $commands {; }]; for pid in \$pids; do wait \$pid || exit 1; done"
  foreach corner {slow fast} {
    if {![file exists $::env(RESULTS_DIR)/eco_${stage}_$corner.spef]} {
      error "eco: extraction of $stage at the $corner corner wrote no SPEF"
    }
  }
}

# Worst slack and limit violations per corner, one line each
proc report_corners {stage} {
  foreach corner {slow fast} {
    set row [list $stage $corner]
    foreach delay {max min} {
      set slacks [lmap path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {get_property $path slack}]
      lappend row [tcl::mathfunc::min {*}$slacks]
    }

    set checks $::env(REPORTS_DIR)/eco_${stage}_limits_$corner.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner > $checks
    set counts  [dict create "max slew" 0 "max capacitance" 0 "max fanout" 0]
    set section ""
    set handle  [open $checks]
    foreach line [split [read $handle] "\n"] {
      if {[dict exists $counts $line]} {
        set section $line
      }
      if {[string match "*(VIOLATED)*" $line]} {
        if {$section eq ""} {
          error "eco: violation outside a section in $checks: $line"
        }
        dict incr counts $section
      }
    }
    close $handle
    lappend row {*}[dict values $counts]

    set line [format "eco %-6s %-4s setup %8.3f  hold %8.3f  slew %4d  capacitance %3d  fanout %3d" {*}$row]
    puts $line
    puts $::summary $line
  }
}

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
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists cell_before($name)] && [lindex $cell_before($name) 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] cells locked, [expr {[llength [$block getInsts]] - [llength $locked]}] free or fixed"

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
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
set route_args [list \
  -or_seed              $::env(OR_SEED) \
  -output_drc           $drc_report \
  -drc_report_iter_step 5 \
  -droute_end_iter      $::env(DETAILED_ROUTE_END_ITERATION) \
  -verbose              1]

proc markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Clock nets without a wire, after each step that can touch wires
proc clock_nets_without_wire {step} {
  set bare {}
  foreach net $::clock_nets {
    if {[$net getWire] eq "NULL"} {
      lappend bare [$net getName]
    }
  }
  puts "eco: [llength $bare] clock nets without a wire after $step [lrange $bare 0 9]"
  puts $::summary "eco: [llength $bare] clock nets without a wire after $step"
}

clock_nets_without_wire "global route"
file delete $drc_report
log_cmd detailed_route {*}$route_args
puts "eco: detailed route left [markers $drc_report] violations"
clock_nets_without_wire "detailed route"

# Rerouted long nets can break the antenna rule again
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  clock_nets_without_wire "antenna repair [expr {$antenna_rounds + 1}]"
  log_cmd detailed_route {*}$route_args
  puts "eco: detailed route after antenna repair left [markers $drc_report] violations"
  clock_nets_without_wire "detailed route [expr {$antenna_rounds + 1}] after antenna repair"
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
log_cmd write_db $::env(RESULTS_DIR)/eco_routed_held.odb
set count [markers $drc_report]
if {$count} {
  error "eco: detailed route left $count violations, see $drc_report"
}
if {![design_is_routed -verbose]} {
  error "eco: the design has unrouted nets"
}

proc write_names {file names} {
  set handle [open $file w]
  foreach name $names {
    puts $handle $name
  }
  close $handle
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
