# ==============================================================================
# place_report.tcl : placed timing per clock and a layout picture
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place_timing.txt
set out [open $report w]

# ------------------------------------------------------------------------------
# Summary per clock
# ------------------------------------------------------------------------------
puts $out "Placed timing, slow corner for setup and fast corner for hold"
puts $out [format "%-10s %10s %10s %10s" clock setup_wns setup_tns hold_wns]
foreach clock [lsort [get_object_name [all_clocks]]] {
  set setup [sta::worst_slack_cmd max]
  set registers [all_registers -clock $clock]
  set setup_wns 1e9
  set setup_tns 0.0
  set hold_wns 1e9
  foreach path [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set slack [get_property $path slack]
    set setup_wns [expr {min($setup_wns, $slack)}]
    if {$slack < 0} {
      set setup_tns [expr {$setup_tns + $slack}]
    }
  }
  foreach path [find_timing_paths -path_delay min -corner fast -to [get_clocks $clock] -group_path_count 1 -endpoint_path_count 1] {
    set hold_wns [expr {min($hold_wns, [get_property $path slack])}]
  }
  puts $out [format "%-10s %10.3f %10.3f %10.3f" $clock $setup_wns $setup_tns $hold_wns]
}
close $out

# ------------------------------------------------------------------------------
# Worst paths per clock
# ------------------------------------------------------------------------------
foreach clock [lsort [get_object_name [all_clocks]]] {
  report_checks -path_delay max -corner slow -to [get_clocks $clock] -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $report
}
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

puts [exec head -8 $report]

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::fit
save_image -resolution 2.0 $::env(REPORTS_DIR)/place.png
