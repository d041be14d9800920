# ==============================================================================
# outline.tcl : die and core outline from the synthesized netlist
# ==============================================================================

read_db $::env(RESULTS_DIR)/1_synth.odb
set block [ord::get_db_block]
set db [ord::get_db]
set site_width  0.46
set row_height  2.72
set utilization [expr {$::env(CTX_UTILIZATION) / 100.0}]
set aspect      $::env(CTX_ASPECT)

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------
set cell_area  0.0
set scan_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]

  # Scan flops replace plain ones at the floorplan, OCC flops aside
  set name [$master getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df.*)$} $name -> kind]} {
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$twin eq "NULL"} {
    continue
  }
  if {[string match u_core_occ/* [$inst getName]] || [string match u_link_occ/* [$inst getName]]} {
    continue
  }
  set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / 1e6 - $area}]
  incr flops
}

# Taps: one 0.46 x 2.72 um cell every 28 um of each row, rows alternating
set tap_share [expr {$site_width / 28.0}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------
# utilization x core = cells + scan + macros + tap_share x (core - macros)
set logic_area [expr {$cell_area + $scan_area}]
set core_area  [expr {($logic_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]
set core_height [expr {sqrt($core_area * $aspect)}]
set core_width  [expr {$core_area / $core_height}]

set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# Margin for the pins: 22 sites and 4 rows
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

puts [format "outline: cells        %10.0f um2 (%d flops to scan, +%.0f um2)" $cell_area $flops $scan_area]
puts [format "outline: macros       %10.0f um2" $macro_area]
puts [format "outline: taps         %10.1f %% of the free core" [expr {100 * $tap_share}]]
puts [format "outline: utilization  %10.1f %%, aspect %.2f" [expr {100 * $utilization}] $aspect]
puts [format "outline: core         %10.2f x %.2f um (%.3f mm2)" $core_width $core_height [expr {$core_width * $core_height / 1e6}]]
puts [format "outline: die          %10.2f x %.2f um" $die_width $die_height]

set out [open $::env(CTX_OUTLINE) w]
puts $out "export DIE_AREA  = 0 0 [format %.2f $die_width] [format %.2f $die_height]"
puts $out "export CORE_AREA = [format %.2f $margin_x] [format %.2f $margin_y] [format %.2f [expr {$margin_x + $core_width}]] [format %.2f [expr {$margin_y + $core_height}]]"
close $out
