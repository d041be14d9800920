# ==============================================================================
# eco.tcl : slew, load and timing repair on the routed block
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
log_cmd read_db $::env(CTX_ECO_SOURCE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block   [ord::get_db_block]
set summary [open $::env(REPORTS_DIR)/eco.txt w]

# ------------------------------------------------------------------------------
# Extraction and reports
# ------------------------------------------------------------------------------
# Each corner is extracted in a session of its own, because extraction
# rewrites the wires in the database and detailed_route then stops on them
# (DRT-1010, non-orthogonal wires). The platform's via resistances are a
# layer off from the kit's (via3 0.38 and via4 0.0058 ohm), so the cut
# layers take sign-off's values per cut first.
set via_ohms {
  mcon  9.3
  via   4.5
  via2  3.41
  via3  3.41
  via4  0.38
}

proc extract_corners {stage database} {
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
    log_cmd exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $script >@ stdout 2>@ stderr
    log_cmd read_spef -corner $corner $spef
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

# The resizer estimates only the nets that it changes, from Steiner trees,
# and the rest keep their extracted parasitics. Trees built from the
# database's global routes stop repair_design on this block (RSZ-0074, a
# route found to one of two pins).
log_cmd extract_corners before $::env(CTX_ECO_SOURCE)
est::set_parasitics_src placement

# The port budgets count from the mean clock arrival, which the SDC finds
# once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(CTX_FLOW_SDC)
set_propagated_clock [all_clocks]

report_corners before

# ------------------------------------------------------------------------------
# Clock tree held
# ------------------------------------------------------------------------------
# Every clock net and the cell that drives it is marked dont_touch for the
# repair, and released after it.
set held {}
foreach net [sta::find_all_clk_nets] {
  lappend held $net
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      lappend held [$term getInst]
    }
  }
}
set held [lmap object [lsort -unique $held] {
  if {[$object isDoNotTouch]} {
    continue
  }
  $object setDoNotTouch 1
  set object
}]
puts "eco: [llength $held] clock nets and cells held"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Each net's pins with their cells' positions, to find the wires that the
# repair and the legalization make stale
proc net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend pins "[$inst getName]/[[$term getMTerm] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

log_cmd remove_fillers

foreach inst [$block getInsts] {
  set master_before([$inst getName]) [[$inst getMaster] getName]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins_before([$net getName]) [net_pins $net]
  }
}

# Routing layers and global-route capacity as in the flow
source $::env(FASTROUTE_TCL)
source $::env(CTX_ROOT)/flow/scripts/route_setup.tcl

log_cmd global_route -start_incremental
repair_design_helper

# repair_timing switches a routed design to global-route parasitics, so its
# rebuffering would build the same trees. Setup is repaired by sizing,
# swaps and cloning only.
repair_timing_helper -setup -skip_buffering
repair_timing_helper -hold

# Antenna repair may put diodes on clock nets, as the flow's own does
foreach object $held {
  $object setDoNotTouch 0
}

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------
# Cells that the repair left as they were are locked, so that only new and
# resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists master_before($name)] && $master_before($name) eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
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
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[info exists pins_before($name)] && $pins_before($name) eq [net_pins $net]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "eco: $rerouted routed nets changed"

log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list \
  -or_seed              $::env(OR_SEED) \
  -droute_end_iter      $::env(DETAILED_ROUTE_END_ITERATION) \
  -output_drc           $::env(REPORTS_DIR)/eco_drc.rpt \
  -drc_report_iter_step 5 \
  -verbose              1]
log_cmd detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  log_cmd detailed_route {*}$route_args
  incr antenna_rounds
}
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

log_cmd write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# ------------------------------------------------------------------------------
# Result
# ------------------------------------------------------------------------------
log_cmd extract_corners after $::env(RESULTS_DIR)/6_1_fill.odb
report_corners after
close $summary
