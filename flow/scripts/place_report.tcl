# ==============================================================================
# place_report.tcl : placed timing of one mode, per clock
# ==============================================================================

set mode $::env(CTX_REPORT_MODE)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(CTX_ROOT)/constraints/ashtarak_ctx_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/place_timing_$mode.txt w]

# ------------------------------------------------------------------------------
# Summary per clock
# ------------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast one, over every endpoint that
# the clock captures. TNS sums the endpoints' worst slacks below zero.
proc endpoint_slacks {clock delay corner} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -corner $corner -path_group $clock \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    lappend slacks [get_property $path slack]
  }
  if {![llength $slacks]} {
    set worst [find_timing_paths -path_delay $delay -corner $corner -path_group $clock -group_path_count 1]
    if {[llength $worst]} {
      lappend slacks [get_property [lindex $worst 0] slack]
    }
  }
  return $slacks
}

puts $report "Placed timing, mode $mode: setup at ss (slow), hold at ff (fast), in ns"
puts $report [format "%-9s %-9s %9s %10s %9s %9s %10s %9s" mode clock setup_wns setup_tns failing hold_wns hold_tns failing]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set row [list $mode $clock]
  foreach {delay corner} {max slow min fast} {
    set slacks [endpoint_slacks $clock $delay $corner]
    set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "nan"}]
    set total 0.0
    set failing 0
    foreach slack $slacks {
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    lappend row $worst $total $failing
  }
  puts $report [format "%-9s %-9s %9.3f %10.3f %9d %9.3f %10.3f %9d" {*}$row]
}

# ------------------------------------------------------------------------------
# Worst paths per clock
# ------------------------------------------------------------------------------
puts $report "\nWorst setup endpoints per clock at ss"
puts $report [format "%-9s %8s  %-60s %s" clock slack startpoint endpoint]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  foreach path [find_timing_paths -path_delay max -corner slow -path_group $clock -group_path_count 10 -endpoint_path_count 1] {
    puts $report [format "%-9s %8.3f  %-60s %s" $clock [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
close $report

foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  report_checks -path_delay max -corner slow -path_group $clock -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 3 >> $::env(REPORTS_DIR)/place_timing_$mode.txt
}
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $::env(REPORTS_DIR)/place_timing_$mode.txt

puts [exec sed -n {1,/^$/p} $::env(REPORTS_DIR)/place_timing_$mode.txt]
