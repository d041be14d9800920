# ==============================================================================
# handoff_lef_check.tcl : abstract read back against the routed block
# ==============================================================================

read_db $::env(CTX_HANDOFF_DB)

set block    [ord::get_db_block]
set die      [$block getDieArea]
set failures {}

if {[catch {read_lef -library $::env(CTX_HANDOFF_LEF)} message]} {
  lappend failures "read_lef: $message"
}

set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} {
  lappend failures "no macro [$block getName]"
} else {

  # Outline
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    lappend failures "size [$master getWidth] by [$master getHeight], die [$die dx] by [$die dy]"
  }

  # Pins and directions
  foreach bterm [$block getBTerms] {
    set mterm [$master findMTerm [$bterm getName]]
    if {$mterm eq "NULL"} {
      lappend failures "pin [$bterm getName] missing"
    } elseif {[$mterm getIoType] ne [$bterm getIoType]} {
      lappend failures "pin [$bterm getName] is [$mterm getIoType], block [$bterm getIoType]"
    }
  }
  if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
    lappend failures "[llength [$master getMTerms]] pins, block [llength [$block getBTerms]]"
  }

  # Supply straps
  foreach supply {VDD VSS} {
    set straps 0
    set mterm  [$master findMTerm $supply]
    if {$mterm ne "NULL"} {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[[$shape getTechLayer] getName] eq "met5"} {
            incr straps
          }
        }
      }
    }
    if {!$straps} {
      lappend failures "$supply has no met5 strap"
    }
  }

  # Obstructions
  set covered {}
  foreach shape [$master getObstructions] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL"} {
      lappend covered [$layer getName]
    }
  }
  foreach layer {met1 met2 met3 met4 met5} {
    if {$layer ni $covered} {
      lappend failures "no obstruction on $layer"
    }
  }
}

foreach failure $failures {
  puts "handoff_lef: $failure"
}
if {[llength $failures]} {
  puts "handoff_lef FAIL [llength $failures] problems in $::env(CTX_HANDOFF_LEF)"
  exit 1
}
puts "handoff_lef PASS [llength [$master getMTerms]] pins, [$master getWidth] by [$master getHeight] dbu, obstructions on [lsort -unique $covered]"
