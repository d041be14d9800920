# ==============================================================================
# handoff_views.tcl : abstract, netlists and pin order for integration
# ==============================================================================

set out $::env(CTX_HANDOFF)

read_db $::env(CTX_HANDOFF_DB)

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------
# Every layer up to met5 is covered as an obstruction. The met5 supply straps
# are the VDD and VSS pins, since the top joins the block's grid there.
write_abstract_lef -bloat_occupied_layers $out/ashtarak_ctx.lef

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
# Taps, decaps and fill have no signal pin and are left out. Antenna diodes
# stay, unlike in the flow's own final netlist, because the GDS holds them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $out/ashtarak_ctx.v
write_verilog -remove_cells $physical -include_pwr_gnd $out/ashtarak_ctx.pg.v

# ------------------------------------------------------------------------------
# Pin order
# ------------------------------------------------------------------------------
# Signal pins only, by edge and then along it (west to east on the north and
# south edges, south to north on the east and west edges).
set die   [$block getDieArea]
set micro [$block getDefUnits]
set rows  {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    error "pin [$bterm getName] has [llength $pins] placements, not one"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x   [expr {([$box xMin] + [$box xMax]) / 2.0 / $micro}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2.0 / $micro}]

  if {[$box yMax] == [$die yMax]} {
    set edge north
    set place $x
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set place $y
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set place $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set place $y
  } else {
    error "pin [$bterm getName] is not on an edge of the die"
  }

  set order [lsearch {north east south west} $edge]
  set direction [string tolower [$bterm getIoType]]
  lappend rows [list $order $place [$bterm getName] $direction $edge [[$box getTechLayer] getName] $x $y]
}

set pin_file [open $out/ashtarak_ctx.pins.txt w]
puts $pin_file "# ashtarak_ctx pin order, pin centres in um, die [expr {[$die dx] / double($micro)}] by [expr {[$die dy] / double($micro)}]"
puts $pin_file [format "%-24s %-9s %-5s %-5s %10s %10s" pin direction edge layer x y]
set sorted [lsort -real -index 1 [lsort -dictionary -index 2 $rows]]
foreach row [lsort -integer -index 0 $sorted] {
  lassign $row order place name direction edge layer x y
  puts $pin_file [format "%-24s %-9s %-5s %-5s %10.3f %10.3f" $name $direction $edge $layer $x $y]
}
close $pin_file
puts "handoff views: [llength $rows] signal pins, [llength $physical] physical-only masters left out of the netlists"
