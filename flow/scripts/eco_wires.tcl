# ==============================================================================
# eco_wires.tcl : wire records shared by the ECO sessions
# ==============================================================================

# Encoded wire data as the database holds it, for an exact comparison
proc eco_wire_data {wire} {
  set data {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    lappend data [$wire getOpcode $index] [$wire getData $index]
  }
  return $data
}

# ------------------------------------------------------------------------------
# Snapshot
# ------------------------------------------------------------------------------
# One line per signal net (a checksum of its wire data) and per clock net
# (the wire data in full), and one per cell with a pin on a clock net
proc eco_snapshot {file clock_nets} {
  set block [ord::get_db_block]
  set clock [dict create]
  set cells [dict create]
  foreach net $clock_nets {
    dict set clock [$net getName] 1
  }

  set handle [open $file w]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    set wire [$net getWire]
    set data [expr {$wire eq "NULL" ? {} : [eco_wire_data $wire]}]
    if {[dict exists $clock $name]} {
      puts $handle [list clock_net $name $data]
      foreach term [$net getITerms] {
        set inst [$term getInst]
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      }
    } else {
      puts $handle [list net $name [zlib crc32 $data] [llength $data]]
    }
  }
  dict for {name cell} $cells {
    puts $handle [list clock_cell $name {*}$cell]
  }
  close $handle
}

# ------------------------------------------------------------------------------
# Source state
# ------------------------------------------------------------------------------
# Each signal net's pins with their cells' masters and positions, and each
# cell's master, position and status, so that a later session finds the
# nets and cells that the round changed
proc eco_net_pins {net} {
  set pins {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    lappend pins "[$inst getName]/[[$term getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

proc eco_cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc eco_write_state {file} {
  set block [ord::get_db_block]
  set handle [open $file w]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      puts $handle [list net [$net getName] [eco_net_pins $net]]
    }
  }
  foreach inst [$block getInsts] {
    puts $handle [list cell [$inst getName] [eco_cell_state $inst]]
  }
  close $handle
}

# Reads the state into the arrays pins_before and cell_before of the caller
proc eco_read_state {file} {
  upvar pins_before pins_before cell_before cell_before
  set handle [open $file]
  set lines 0
  foreach line [split [string trim [read $handle]] "\n"] {
    switch -- [lindex $line 0] {
      net  { set pins_before([lindex $line 1]) [lindex $line 2] }
      cell { set cell_before([lindex $line 1]) [lindex $line 2] }
      default { error "eco: line not understood in $file: [string range $line 0 80]" }
    }
    incr lines
  }
  close $handle
  if {![array size pins_before] || ![array size cell_before]} {
    error "eco: no net or no cell in $file"
  }
}

# Signal nets whose pins differ from the source state
proc eco_changed_nets {pins_name} {
  upvar $pins_name pins_before
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![info exists pins_before($name)] || $pins_before($name) ne [eco_net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# Every net gets the extracted parasitics of the source, except the nets
# that an earlier session of the round changed, whose extraction no longer
# fits their pins: those keep the estimate from placement that every net
# gets first. The resizer then estimates each net that it changes. (A net
# estimated alone after the SPEF was read gave NaN delays, STA-1350.)
proc eco_parasitics {spef_prefix changed_nets} {
  set names $::env(RESULTS_DIR)/eco_estimated_nets.txt
  set handle [open $names w]
  foreach net $changed_nets {
    puts $handle [$net getName]
  }
  close $handle
  log_cmd estimate_parasitics -placement
  foreach corner {slow fast} {
    set spef $::env(RESULTS_DIR)/eco_read_$corner.spef
    log_cmd exec python3 $::env(CTX_ROOT)/flow/scripts/spef_drop.py ${spef_prefix}_$corner.spef $names $spef >@ stdout 2>@ stderr
    log_cmd read_spef -corner $corner $spef
  }
  est::set_parasitics_src placement
  puts "eco: [llength $changed_nets] changed nets estimated from placement, the rest extracted"
}

# ------------------------------------------------------------------------------
# Clock nets and cells held
# ------------------------------------------------------------------------------
# The clock nets are those of sigType CLOCK and those that the timer finds
# on a clock path. Their wires and every cell with a pin on them must come
# out of the round exactly as they went in. The nets are marked dont_touch
# for the repair. The cells cannot be, because repair_design and hold
# repair stop (RSZ-3006) when they cannot buffer a data pin of such a cell
# (a clock gate's SCE, a flop's D), so any of them that the repair resizes
# gets its master back.
proc eco_find_clock_nets {} {
  set clock_nets [sta::find_all_clk_nets]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
      lappend clock_nets $net
    }
  }
  return [lsort -unique $clock_nets]
}

proc eco_hold_clocks {clock_nets} {
  array unset ::eco_clock_master
  foreach net $clock_nets {
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set ::eco_clock_master($inst) [$inst getMaster]
    }
  }
  set ::eco_held [lmap net $clock_nets {
    if {[$net isDoNotTouch]} {
      continue
    }
    $net setDoNotTouch 1
    set net
  }]
  set ::eco_clock_cells_restored 0
  puts "eco: [llength $clock_nets] clock nets ([llength $::eco_held] marked dont_touch) with [array size ::eco_clock_master] cells"
}

proc eco_restore_clock_cells {} {
  foreach {inst master} [array get ::eco_clock_master] {
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr ::eco_clock_cells_restored
    }
  }
}

proc eco_release_clocks {} {
  foreach net $::eco_held {
    $net setDoNotTouch 0
  }
  puts "eco: $::eco_clock_cells_restored clock cells resized by the repair and restored"
}

# The clock nets that the source session found with the flow's SDC
proc eco_clock_nets {} {
  set block [ord::get_db_block]
  set handle [open $::env(CTX_ECO_CLOCKS)]
  set nets {}
  foreach name [split [string trim [read $handle]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: clock net $name of $::env(CTX_ECO_CLOCKS) is missing"
    }
    lappend nets $net
  }
  close $handle
  if {![llength $nets]} {
    error "eco: no clock net in $::env(CTX_ECO_CLOCKS)"
  }
  return $nets
}

# Worst setup and hold slack per corner as one line
proc eco_slack_line {label} {
  set row [list $label]
  foreach corner {slow fast} {
    foreach delay {max min} {
      set slacks [lmap path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1] {get_property $path slack}]
      if {![llength $slacks]} {
        error "eco: no $delay path at the $corner corner"
      }
      lappend row [tcl::mathfunc::min {*}$slacks]
    }
  }
  return [format "%-24s slow setup %8.3f hold %8.3f   fast setup %8.3f hold %8.3f" {*}$row]
}

# ------------------------------------------------------------------------------
# Extraction and reports
# ------------------------------------------------------------------------------
# Each corner is extracted in a session of its own, because extraction
# rewrites the wires in the database and detailed_route then stops on them
# (DRT-1010, non-orthogonal wires). The platform's via resistances are a
# layer off from the kit's (via3 0.38 and via4 0.0058 ohm), so the cut
# layers take sign-off's values per cut first. Both corners run side by
# side.
set ::via_ohms {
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
# Detailed routing
# ------------------------------------------------------------------------------
proc eco_route_args {drc_report} {
  return [list \
    -or_seed              $::env(OR_SEED) \
    -output_drc           $drc_report \
    -drc_report_iter_step 5 \
    -droute_end_iter      $::env(DETAILED_ROUTE_END_ITERATION) \
    -verbose              1]
}

# Markers in a detailed route's report; a missing report counts none,
# since the router writes it only when markers remain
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
  return [llength $bare]
}

# Names, one a line
proc write_names {file names} {
  set handle [open $file w]
  foreach name $names {
    puts $handle $name
  }
  close $handle
}

proc read_names {file} {
  set handle [open $file]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}

# ------------------------------------------------------------------------------
# Held clock wires on met1
# ------------------------------------------------------------------------------
# Hard placement blockages over the clock wires' met1 shapes (written by
# eco_clock_shapes.py), while new, resized and moved cells are legalized:
# a cell whose pin lies under a held clock wire cannot be reached without
# touching it, and the detailed router does not report that against a
# FIXED wire (run S6). The blockages are removed once the cells are placed.
proc eco_block_clock_shapes {file} {
  set block [ord::get_db_block]
  set handle [open $file]
  set blockages {}
  foreach line [split [string trim [read $handle]] "\n"] {
    if {[llength $line] != 4} {
      error "eco: line not understood in $file: $line"
    }
    lappend blockages [odb::dbBlockage_create $block {*}$line]
  }
  close $handle
  if {![llength $blockages]} {
    error "eco: no clock shape in $file"
  }
  puts "eco: [llength $blockages] placement blockages over the clock wires on met1"
  return $blockages
}

proc eco_unblock {blockages} {
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
}

# Cells that are not locked and overlap a clock shape of the file, after
# legalization: none may be left
proc eco_cells_on_clock_shapes {file cells} {
  set handle [open $file]
  set boxes [split [string trim [read $handle]] "\n"]
  close $handle
  set found {}
  foreach inst $cells {
    set box [$inst getBBox]
    foreach shape $boxes {
      lassign $shape x1 y1 x2 y2
      if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
        lappend found [$inst getName]
        break
      }
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Corridors beside the wide clock wires
# ------------------------------------------------------------------------------
# Routing obstructions over the shapes of the clock nets with a non-default
# rule on met3 and met4 (written by eco_clock_shapes.py), widened by 0.3 um,
# while the detailed router routes the changed nets. Against these wide
# FIXED wires the router left data wires 0.215 um away, under met3's
# 0.3 um (run S7); with the obstructions the same nets kept 0.685 um
# (probe Q5). They are removed before the database is written.
proc eco_obstruct_wide_clocks {files} {
  set block [ord::get_db_block]
  set obstructions {}
  foreach {layer file} $files {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set handle [open $file]
    foreach line [split [string trim [read $handle]] "\n"] {
      if {[llength $line] != 4} {
        error "eco: line not understood in $file: $line"
      }
      lassign $line x1 y1 x2 y2
      lappend obstructions [odb::dbObstruction_create $block $tech_layer \
        [expr {$x1 - 300}] [expr {$y1 - 300}] [expr {$x2 + 300}] [expr {$y2 + 300}]]
    }
    close $handle
  }
  if {![llength $obstructions]} {
    error "eco: no wide clock shape in $files"
  }
  puts "eco: [llength $obstructions] routing obstructions beside the wide clock wires"
  return $obstructions
}

# ------------------------------------------------------------------------------
# Detailed route with a retry
# ------------------------------------------------------------------------------
# The detailed router can stop with DRT-1231 (a pin without an access
# point) on a net that the round did not change: in trial S11 it stopped
# on u_status/vec_in_count[3] RESET_B. A route that stops so leaves this
# session's database unfit for another: in run S41 each of three attempts
# in one session stopped on the RESET_B pin of another flop, and a fourth
# (S41b) ended its 64 iterations at 9,185 shorts. So the route runs on a
# copy of the database in a session of its own, from a script written
# here (so that the round's hash covers it). When it stops with DRT-1231,
# the wires of the nets whose pins its log names are destroyed here, and
# the copy is written and routed again, up to eight times. Any other
# error, a DRT-1231 on a clock net or one whose pin cannot be read from
# the log stops the round. Until run S46 only the first iteration ran on
# the copy, and this session routed once it passed; in S46's first repair
# round the copy's first iteration passed, and this session's route then
# stopped on DRT-1231 at u_link_rx0/u_fifo/rd_data[31] RESET_B.
# The routing session removes the obstructions given, fails if a clock
# net is left without a wire, and writes the routed database to output;
# this session's database stays unrouted and is not written. Returns the
# names of the nets whose wires were destroyed.
proc eco_detailed_route {route_args log_file clock_nets obstructions output} {
  set block [ord::get_db_block]
  set destroyed {}
  set probe_db $::env(RESULTS_DIR)/eco_route_probe.odb
  set lists $::env(RESULTS_DIR)/eco_route_lists.tcl
  set handle [open $lists w]
  puts $handle [list set obstructions [lmap obstruction $obstructions {
    set box [$obstruction getBBox]
    list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  puts $handle [list set clock_names [lmap net $clock_nets {$net getName}]]
  close $handle
  set probe_script $::env(RESULTS_DIR)/eco_route_probe.tcl
  set handle [open $probe_script w]
  puts $handle "read_db $probe_db"
  puts $handle "detailed_route $route_args"
  puts $handle [list source $lists]
  puts $handle {set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $obstructions} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
if {$removed != [llength $obstructions]} {
  error "eco: $removed of [llength $obstructions] routing obstructions found after the route"
}
set bare [lmap name $clock_names {expr {[[$block findNet $name] getWire] eq "NULL" ? $name : [continue]}}]
puts "eco: [llength $bare] clock nets without a wire after detailed route [lrange $bare 0 9]"
if {[llength $bare]} {
  error "eco: the detailed route took the wires of clock nets"
}}
  puts $handle [list write_db $output]
  close $handle
  file delete $output
  for {set attempt 1} {1} {incr attempt} {
    write_db $probe_db
    file delete $log_file
    set failed [catch {exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit \
      $probe_script >$log_file 2>@1} message]
    if {!$failed && [file exists $output]} {
      break
    }
    set handle [open $log_file]
    set text [read $handle]
    close $handle
    if {![string match *DRT-1231* $text] || $attempt >= 8} {
      error "eco: detailed route $attempt stopped: $message"
    }
    set pins [regexp -all -inline -line {\[ERROR DRT-1231\] Pin (\S+) does not have access point} $text]
    set nets {}
    foreach {line pin} $pins {
      # The database keeps the escaped brackets of the netlist's names
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\[ [ \\] ]} [string range $pin 0 [expr {$split - 1}]]]]
      }
      if {$inst eq "NULL"} {
        error "eco: DRT-1231 names pin $pin, whose cell is not in the design"
      }
      set term [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        error "eco: DRT-1231 names pin $pin, which has no net"
      }
      lappend nets [$term getNet]
    }
    if {![llength $nets]} {
      error "eco: detailed route stopped with DRT-1231, and no pin was read from $log_file"
    }
    foreach net [lsort -unique $nets] {
      if {[lsearch -exact $clock_nets $net] >= 0} {
        error "eco: DRT-1231 on clock net [$net getName], whose wire the round holds"
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      lappend destroyed [$net getName]
      puts "eco: DRT-1231 on [$net getName]: its wire destroyed, route [expr {$attempt + 1}]"
    }
  }
  set handle [open $log_file]
  puts -nonewline [read $handle]
  close $handle
  file delete $probe_db $probe_script $lists
  puts "eco: detailed route $attempt passed in a session of its own"
  return $destroyed
}

# ------------------------------------------------------------------------------
# Wire length and pin box
# ------------------------------------------------------------------------------
# Length of a routed wire in um: the sum of its segments, vias aside
proc eco_wire_length {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set total 0
  set last ""
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$opcode == $odb::dbWireDecoder_PATH || $opcode == $odb::dbWireDecoder_JUNCTION || \
        $opcode == $odb::dbWireDecoder_SHORT || $opcode == $odb::dbWireDecoder_VWIRE} {
      set last ""
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint] x y
      if {$last ne ""} {
        incr total [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
      }
      set last [list $x $y]
    }
  }
  return [expr {double($total) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A routed net whose wire runs more than half again its pins' box and 100 um
# beyond it
proc eco_detoured {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [expr {[eco_wire_length $wire] > 1.5 * [eco_pin_box $net] + 100.0}]
}

# Half perimeter in um of the box of a net's pins
proc eco_pin_box {net} {
  set xs {}
  set ys {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {![llength $xs]} {
    return 0.0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

# Nets of the pins that a report_check_types -violators report lists. A
# report that is missing, or that lists no pin while it has a violation
# line, stops the round.
proc eco_limit_nets {file} {
  if {![file exists $file]} {
    error "eco: no limit report $file"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  set nets {}
  set lines 0
  foreach line [split $text "\n"] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    incr lines
    # The first word as written: a list read would drop the backslashes
    # of escaped names
    regexp {^\s*(\S+)} $line - pin
    set found [get_pins -quiet $pin]
    if {![llength $found]} {
      set found [get_ports -quiet $pin]
    }
    if {![llength $found]} {
      error "eco: pin $pin of $file not found"
    }
    # The database's name, which keeps the escaped brackets of a bus bit
    # (run S15 missed u_scatter/read_data\[48\] by its timing name)
    set net [get_nets -quiet -of_objects $found]
    if {[llength $net]} {
      lappend nets [[sta::sta_to_db_net $net] getName]
    }
  }
  puts "eco: $lines lines over a limit in $file, on [llength [lsort -unique $nets]] nets"
  return [lsort -unique $nets]
}

# ------------------------------------------------------------------------------
# Buffers for limits that the repair leaves
# ------------------------------------------------------------------------------
# Pins of a report_check_types -violators report by kind: a list of
# {slew|capacitance pin} pairs, the pin as written
proc eco_limit_pins {file} {
  if {![file exists $file]} {
    error "eco: no limit report $file"
  }
  set handle [open $file]
  set kind ""
  set pins {}
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^max slew} $line]} {
      set kind slew
    } elseif {[regexp {^max capacitance} $line]} {
      set kind capacitance
    } elseif {[regexp {^max fanout} $line]} {
      set kind fanout
    } elseif {[string match *VIOLATED* $line]} {
      if {$kind eq ""} {
        close $handle
        error "eco: violation line without a section in $file: $line"
      }
      regexp {^\s*(\S+)} $line - pin
      lappend pins [list $kind $pin]
    }
  }
  close $handle
  return $pins
}

proc eco_sta_net {net} {
  set found [get_nets -quiet [$net getName]]
  if {[llength $found] != 1} {
    error "eco: net [$net getName] found [llength $found] times by name"
  }
  return $found
}

proc eco_sta_pin {term} {
  set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
  set found [get_pins -quiet $name]
  if {[llength $found] != 1} {
    error "eco: pin $name found [llength $found] times by name"
  }
  return $found
}

proc eco_term_xy {term} {
  lassign [$term getAvgXY] found x y
  if {!$found} {
    set box [[$term getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# The repair estimates a net from a Steiner tree with the platform's wire
# values, which can read under a limit that the extraction of the routed
# net breaks: after run E12's two rounds, a 860 um SRAM input net was
# extracted at 0.76 ns of slew, and a 1,455 um net at 0.84 ns, both left by
# the repair with its 30 % margin. So a non-clock net that the extraction
# of the source put over a limit gets one buffer: for load pins over the
# slew limit, if the design repair left their net as it was, midway
# between the driver and those loads, driving them alone; for a driver
# over its load limit, at the driver, driving every load of the net that
# it drives after the repair (in run S13 the repair changed the net of a
# scatter SRAM's dout1[16] and left it at 42.82 fF, run S14). Antenna
# diode pins are not loads that a buffer takes over, and a driver's own
# slew is mended through its loads. A net that runs far round (eco_detoured) gets no
# buffer: the main session routes it again, which cures the cause (in a
# first build of run S13, buffers put on such nets kept the detours, and
# a buffer's output read 1.00 ns). Pins and nets are named in
# pins_before (their pins before the repair) of the caller.
proc eco_limit_buffers {file clock_nets cell nets_before_name} {
  upvar $nets_before_name nets_before
  set block [ord::get_db_block]
  set targets [dict create]
  foreach item [eco_limit_pins $file] {
    lassign $item kind name
    if {$kind eq "fanout"} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      if {[llength [get_ports -quiet $name]]} {
        continue
      }
      error "eco: pin $name of $file not found"
    }
    set term [sta::sta_to_db_pin $pin]
    set net [$term getNet]
    if {$net eq "NULL" || [lsearch -exact $clock_nets $net] >= 0} {
      continue
    }
    set net_name [$net getName]
    set changed [expr {![info exists nets_before($net_name)] || $nets_before($net_name) ne [eco_net_pins $net]}]
    # A detour that the repair left is routed again by the main session
    if {!$changed && [eco_detoured $net]} {
      continue
    }
    if {$kind eq "capacitance" && [$term isOutputSignal]} {
      dict set targets $net_name all 1
    } elseif {!$changed && [$term isInputSignal] && ![string match *diode* [[[$term getInst] getMaster] getName]]} {
      dict lappend targets $net_name loads $term
    }
  }
  set count 0
  dict for {net_name target} $targets {
    set net [$block findNet $net_name]
    set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
    if {$driver eq ""} {
      puts "eco: $net_name has no cell driver, no limit buffer"
      continue
    }
    lassign [eco_term_xy $driver] driver_x driver_y
    set name eco_limit_buffer_$count
    if {[dict exists $target all]} {
      set location [list [expr {$driver_x / 1000.0}] [expr {$driver_y / 1000.0}]]
      log_cmd insert_buffer -buffer_cell $cell -net [eco_sta_net $net] \
        -location $location -buffer_name $name -net_name ${name}_net
    } else {
      set loads [lsort -unique [dict get $target loads]]
      set xs [lmap term $loads {lindex [eco_term_xy $term] 0}]
      set ys [lmap term $loads {lindex [eco_term_xy $term] 1}]
      set x [expr {($driver_x + ([tcl::mathop::+ {*}$xs] / [llength $xs])) / 2000.0}]
      set y [expr {($driver_y + ([tcl::mathop::+ {*}$ys] / [llength $ys])) / 2000.0}]
      log_cmd insert_buffer -buffer_cell $cell -net [eco_sta_net $net] \
        -load_pins [lmap term $loads {eco_sta_pin $term}] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
    }
    incr count
  }
  puts "eco: $count limit buffers on nets that the repair left over a limit"
  return $count
}
