# ==============================================================================
# eco_route.tcl : routing of the changed nets around held wires
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(CTX_ROOT)/flow/scripts/eco_wires.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
log_cmd read_def $::env(CTX_ECO_DEF)

set block [ord::get_db_block]

proc read_names {file} {
  set names [dict create]
  set handle [open $file]
  foreach name [split [string trim [read $handle]] "\n"] {
    if {$name ne "" && [[ord::get_db_block] findNet $name] eq "NULL"} {
      error "eco_route: net $name of $file is not in the DEF"
    }
    dict set names $name 1
  }
  close $handle
  return $names
}

set routed [read_names $::env(CTX_ECO_CHANGED)]
set clocks [read_names $::env(CTX_ECO_CLOCKS)]
set changed [dict size $routed]

# ------------------------------------------------------------------------------
# Released nets
# ------------------------------------------------------------------------------
# A held wire on a pin beside a changed one, or over a cell that was added,
# moved or resized, leaves markers that the router cannot clear, because
# it neither moves a held wire nor sees the held pins when it picks a pin
# access. The nets on the changed nets' cells and those with li1 or met1 over a
# changed cell are therefore released: they lose their wires and are
# routed with the changed nets. Clock nets are never released.
set release {}
foreach name [dict keys $routed] {
  foreach term [[$block findNet $name] getITerms] {
    foreach other [[$term getInst] getITerms] {
      set net [$other getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend release [$net getName]
      }
    }
  }
}

# Changed cells in bins of 10 um
set bin 10000
set cells [dict create]
set handle [open $::env(CTX_ECO_CELLS)]
foreach name [split [string trim [read $handle]] "\n"] {
  set box [[$block findInst $name] getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
      dict lappend cells $x,$y [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
close $handle

proc over_changed_cell {x1 y1 x2 y2} {
  global bin cells
  for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
    for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
      if {![dict exists $cells $x,$y]} {
        continue
      }
      foreach cell [dict get $cells $x,$y] {
        lassign $cell cx1 cy1 cx2 cy2
        if {$x2 > $cx1 && $x1 < $cx2 && $y2 > $cy1 && $y1 < $cy2} {
          return 1
        }
      }
    }
  }
  return 0
}

# Each shape of a wire as a list: via or rect, the via or layer, its box,
# the name of its (bottom) layer and the via's origin. The iterator hands
# out one shape object that each step overwrites, so the values are taken
# at once.
proc wire_boxes {wire} {
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set paths [odb::dbWirePathItr]
  set boxes {}
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [$shape cget -shape]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        lappend boxes [list via $via {*}$corners [[$via getBottomLayer] getName] {*}[$box getViaXY]]
      } else {
        set layer [$box getTechLayer]
        lappend boxes [list rect $layer {*}$corners [$layer getName]]
      }
    }
  }
  return $boxes
}

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------
# Every other net becomes a special net, with each shape of its wire as a
# special box, so that both routers take it as an obstacle and leave it as
# it is. This is done on a database read from DEF, because detailed_route
# on the flow's database stops (DRT-0053) at the global-route guides that
# held nets keep there.
foreach name $release {
  if {![dict exists $clocks $name]} {
    dict set routed $name 1
  }
}
# With CTX_ECO_HOLD set to clocks, only the clock nets are held, and the
# other nets keep their wires as routed nets, which the detailed router may
# move. Every one whose wire then differs is copied back.
set clocks_only [expr {[info exists ::env(CTX_ECO_HOLD)] && $::env(CTX_ECO_HOLD) eq "clocks"}]
set kept [dict create]
set held [dict create]
set boxes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $routed $name]} {
    continue
  }
  set wire [$net getWire]
  if {$clocks_only && ![dict exists $clocks $name]} {
    dict set kept $name [expr {$wire eq "NULL" ? {} : [eco_wire_records $wire]}]
    continue
  }
  set shapes [expr {$wire eq "NULL" ? {} : [wire_boxes $wire]}]
  if {![dict exists $clocks $name]} {
    set crossing 0
    foreach box $shapes {
      lassign $box kind object x1 y1 x2 y2 layer
      if {$layer in {li1 met1} && [over_changed_cell $x1 $y1 $x2 $y2]} {
        set crossing 1
        break
      }
    }
    if {$crossing} {
      dict set routed $name 1
      continue
    }
  }
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net FIXED]
    foreach box $shapes {
      lassign $box kind object x1 y1 x2 y2 layer x y
      if {$kind eq "via"} {
        odb::dbSBox_create $special $object $x $y NONE
      } else {
        odb::dbSBox_create $special $object $x1 $y1 $x2 $y2 NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  dict set held $name 1
}
puts "eco_route: [dict size $held] nets held with $boxes special boxes, $changed changed and [expr {[dict size $routed] - $changed}] released nets to route"

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
source $::env(FASTROUTE_TCL)
source $::env(CTX_ROOT)/flow/scripts/route_setup.tcl

set drc_report $::env(REPORTS_DIR)/eco_route_drc.rpt
set route_args [list \
  -or_seed              $::env(OR_SEED) \
  -output_drc           $drc_report \
  -drc_report_iter_step 5 \
  -verbose              1]

proc markers {file} {
  set handle [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $count
}

# Nets named by the markers of the last detailed route
proc marker_nets {file} {
  set nets {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    }
  }
  close $handle
  return [lsort -unique $nets]
}

# Marker boxes of the last detailed route in DBU, 2 um larger on each side
proc marker_boxes {file} {
  set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list [expr {round(($x1 - 2) * $dbu)}] [expr {round(($y1 - 2) * $dbu)}] \
                          [expr {round(($x2 + 2) * $dbu)}] [expr {round(($y2 + 2) * $dbu)}]]
    }
  }
  close $handle
  return $boxes
}

# Held nets, clocks aside, with a special box inside one of the boxes
proc held_nets_near {boxes} {
  global block held clocks bin
  set bins [dict create]
  foreach marker $boxes {
    lassign $marker x1 y1 x2 y2
    for {set x [expr {$x1 / $bin}]} {$x <= $x2 / $bin} {incr x} {
      for {set y [expr {$y1 / $bin}]} {$y <= $y2 / $bin} {incr y} {
        dict lappend bins $x,$y $marker
      }
    }
  }
  set near {}
  dict for {name -} $held {
    if {[dict exists $clocks $name] || ![held_net_near [$block findNet $name] $bins]} {
      continue
    }
    lappend near $name
  }
  return $near
}

proc held_net_near {net bins} {
  global bin
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
          if {![dict exists $bins $x,$y]} {
            continue
          }
          foreach marker [dict get $bins $x,$y] {
            lassign $marker x1 y1 x2 y2
            if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
              return 1
            }
          }
        }
      }
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  set placed([$inst getName]) [list {*}[$inst getLocation] [$inst getOrient]]
}

# A held net that is still named by a marker is released and every routed
# net is routed again from the start. A net that enters the router with a
# wire and is ripped up can stop it (DRT-1231, a pin without access point).
# A marker against a held wire cannot be cleared by the router, and each
# iteration on such markers took minutes (run E2), so the rounds before the
# last stop early and release the nets that the markers name.
set limits [expr {$clocks_only ? $::env(DETAILED_ROUTE_END_ITERATION) : [list 5 10 $::env(DETAILED_ROUTE_END_ITERATION)]}]
set rounds [llength $limits]
for {set round 1} {1} {incr round} {
  set iterations [lindex $limits [expr {$round - 1}]]
  log_cmd global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_route_congestion.rpt
  log_cmd detailed_route {*}$route_args -droute_end_iter $iterations
  set count [markers $drc_report]
  puts "eco_route: round $round left $count violations"
  if {!$count || $round == $rounds} {
    break
  }

  # Markers between routed nets that the router could not clear sit where
  # held wires leave no room, so the held nets around every marker go too.
  set more [held_nets_near [marker_boxes $drc_report]]
  foreach name [marker_nets $drc_report] {
    if {[dict exists $held $name] && ![dict exists $clocks $name]} {
      lappend more $name
    }
  }
  set more [lsort -unique $more]
  if {![llength $more]} {
    break
  }
  foreach name $more {
    set net [$block findNet $name]
    $net destroySWires
    $net clearSpecial
    dict unset held $name
    dict set routed $name 1
  }
  foreach name [dict keys $routed] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco_route: [llength $more] more held nets released"
}

# Rerouted long nets can break the antenna rule again
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  log_cmd detailed_route {*}$route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  puts "eco_route: detailed route after antenna repair left [markers $drc_report] violations"
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_route_antennas.log

log_cmd write_def $::env(RESULTS_DIR)/eco_routed.def

set fixed [lmap name [marker_nets $drc_report] {
  if {![dict exists $held $name]} {
    continue
  }
  set name
}]
set count [markers $drc_report]
puts "eco_route: $changed changed and [expr {[dict size $routed] - $changed}] released nets routed, $count violations, $antenna_rounds antenna rounds"
if {$count} {
  error "eco_route: detailed route left $count violations ([llength $fixed] held nets named), see $drc_report"
}
if {![design_is_routed]} {
  error "eco_route: the routed nets are not all connected"
}

# ------------------------------------------------------------------------------
# Wires and cells for the flow's database
# ------------------------------------------------------------------------------
# Antenna repair may only add cells, and must leave every other cell in place
set handle [open $::env(CTX_ECO_ROUTED) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists placed($name)]} {
    if {$placed($name) ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      error "eco_route: $name moved during antenna repair"
    }
    continue
  }
  set pins {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && ![[$term getNet] isSpecial]} {
      lappend pins [[$term getMTerm] getName] [[$term getNet] getName]
    }
  }
  puts $handle [list inst $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] $pins]
}
foreach name [dict keys $routed] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    puts $handle [list net $name [eco_wire_records $wire]]
  }
}
set moved 0
dict for {name records} $kept {
  set wire [[$block findNet $name] getWire]
  set now [expr {$wire eq "NULL" ? {} : [eco_wire_records $wire]}]
  if {$now ne $records} {
    puts $handle [list net $name $now]
    incr moved
  }
}
close $handle
puts "eco_route: $moved nets that the round did not change were moved by the detailed router"
