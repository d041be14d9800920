# ==============================================================================
# eco.tcl : slew, load and timing repair on the routed block
# ==============================================================================

# The round runs in sessions: extraction of the source per corner, the
# source's state (eco_source.tcl), design repair on the flow's SDC and
# timing repair on each sign-off mode's SDC (eco_mode.tcl), then in this
# session legalization of the new and resized cells, routing of the changed
# nets with every other wire held (eco_route.tcl), and the comparison of
# the clock wires and cells with the source (eco_check.tcl).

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
# Flow constraints
# ------------------------------------------------------------------------------
log_cmd read_db $input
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
# Repaired cells
# ------------------------------------------------------------------------------
set clock_nets [eco_clock_nets]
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

source $::env(CTX_ROOT)/flow/scripts/cell_padding.tcl
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# A net whose pins changed or moved loses its wire and is routed again
set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[info exists pins_before($name)] && $pins_before($name) eq [eco_net_pins $net]} {
    continue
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

# The detailed router moves every wire that it finds in its way, clock
# trunks and FIXED wires too. The changed nets are therefore routed in a
# session of their own on a DEF copy, where the nets that stay are special
# nets, and only the new wires and any antenna diodes come back.
proc write_names {file names} {
  set handle [open $file w]
  foreach name $names {
    puts $handle $name
  }
  close $handle
}

set ::env(CTX_ECO_DEF)     $::env(RESULTS_DIR)/eco_repaired.def
set ::env(CTX_ECO_CHANGED) $::env(RESULTS_DIR)/eco_changed.txt
set ::env(CTX_ECO_CELLS)   $::env(RESULTS_DIR)/eco_changed_cells.txt
set ::env(CTX_ECO_ROUTED)  $::env(RESULTS_DIR)/eco_routed.txt
log_cmd write_def $::env(CTX_ECO_DEF)
write_names $::env(CTX_ECO_CHANGED) $changed
write_names $::env(CTX_ECO_CELLS) $changed_cells
log_cmd exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
  $::env(CTX_ROOT)/flow/scripts/eco_route.tcl >@ stdout 2>@ stderr

# Diodes first, then the wires, which may name their pins
set handle [open $::env(CTX_ECO_ROUTED)]
set lines  [split [string trim [read $handle]] "\n"]
close $handle

foreach line $lines {
  if {[lindex $line 0] eq "inst"} {
    lassign $line - name master x y orient status pins
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    foreach {pin net} $pins {
      [$inst findITerm $pin] connect [$block findNet $net]
    }
  }
}
set rerouted {}
foreach line $lines {
  if {[lindex $line 0] eq "net"} {
    lassign $line - name records
    set net  [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    eco_wire_build $net $records
    if {[eco_wire_records [$net getWire]] ne $records} {
      error "eco: wire of $name differs from the routed one once copied"
    }
    lappend rerouted $name
  }
}
set ::env(CTX_ECO_REROUTED) $::env(RESULTS_DIR)/eco_rerouted.txt
write_names $::env(CTX_ECO_REROUTED) $rerouted
puts "eco: [llength $rerouted] nets rerouted"

check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: the design has unrouted nets"
}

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
log_cmd write_db $candidate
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
