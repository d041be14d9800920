# ==============================================================================
# eco_mode.tcl : repair on one mode's SDC, a session of the ECO
# ==============================================================================

# The flow's SDC leaves test_mode and scan_en free, so the clock muxes carry
# scan_clk and the pin clocks at once. Its setup paths mix the modes (the
# worst, -11.65 ns at global route in run S5, exists in no sign-off mode),
# and its hold repair sees the shift paths against a mixed tree: in shift
# mode every domain runs on scan_clk, and the axi tree comes after the core
# tree there, so the scan_in ports missed hold into the chain heads by up
# to 0.234 ns at ss in shift and 0.050 ns at ff in capture (run S3). So
# setup and hold are repaired on each sign-off mode's own SDC, in a session
# of their own, because one session reads one mode's constraints. Design
# repair (slew and load) runs on the flow's SDC.
#
# CTX_ECO_MODE     flow, func, shift or capture
# CTX_ECO_STEPS    design, setup and hold, in that order
# CTX_ECO_IN       database read
# CTX_ECO_OUT      database written
# CTX_ECO_SPEF     prefix of the source's SPEF per corner
# CTX_ECO_STATE    source state (eco_source.tcl)
# CTX_ECO_CLOCKS   clock nets by name (eco_source.tcl)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(CTX_ROOT)/flow/scripts/eco_wires.tcl

set mode $::env(CTX_ECO_MODE)
log_cmd read_db $::env(CTX_ECO_IN)
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
read_sdc $::env(CTX_ROOT)/constraints/ashtarak_ctx_$mode.sdc
set_propagated_clock [all_clocks]

eco_read_state $::env(CTX_ECO_STATE)
eco_parasitics $::env(CTX_ECO_SPEF) [eco_changed_nets pins_before]

# The pins over a slew or load limit in the source's extraction, before
# any repair, for the limit buffers below and the main session (eco.tcl),
# and the pins of their nets
# A pin within 5 % under the slew limit counts as over it for this list:
# in run S40 a scatter SRAM write data pin, whose 847 um net the rounds
# left as it was, read under 0.75 ns in the second round's source and
# 0.7501 ns in sign-off.
if {$mode eq "flow"} {
  set limit_report $::env(REPORTS_DIR)/eco_flow_limits.rpt
  set handle [open $::env(CTX_ROOT)/constraints/ashtarak_ctx_common.sdc]
  set common [read $handle]
  close $handle
  if {![regexp -line {^set_max_transition (\S+) \[current_design\]$} $common - slew_limit]} {
    error "eco_mode: no design slew limit in ashtarak_ctx_common.sdc"
  }
  set_max_transition [expr {0.95 * $slew_limit}] [current_design]
  report_check_types -max_slew -max_capacitance -violators > $limit_report
  set_max_transition $slew_limit [current_design]
  array set limit_nets_before {}
  foreach item [eco_limit_pins $limit_report] {
    set pin [get_pins -quiet [lindex $item 1]]
    if {[llength $pin]} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL"} {
        set limit_nets_before([$net getName]) [eco_net_pins $net]
      }
    }
  }
}

set before [eco_slack_line "$mode before $::env(CTX_ECO_STEPS)"]
puts "eco_mode: $before"

# Setup is repaired by sizing, swaps and cloning only, so that the round
# adds few nets to route. The flow's hold margin of 0.15 ns covers the
# placement and global-route estimates; on the extracted layout the round
# aims 0.05 ns over the SDC's hold uncertainty, the difference between an
# ECO's slack and sign-off's that the sign-off command's notes on closing
# (ECOs, sky130hd) give.
set hold_margin 0.05
eco_hold_clocks [eco_clock_nets]
foreach step $::env(CTX_ECO_STEPS) {
  switch -- $step {
    design  {
      repair_design_helper
      if {$mode eq "flow"} {
        eco_limit_buffers $limit_report [eco_clock_nets] sky130_fd_sc_hd__buf_4 limit_nets_before
      }
    }
    setup   { repair_timing_helper -setup -skip_buffering }
    hold    { repair_timing_helper -hold -hold_margin $hold_margin }
    default { error "eco_mode: step $step not known" }
  }
  eco_restore_clock_cells
}
eco_release_clocks

set after [eco_slack_line "$mode after"]
puts "eco_mode: $after"
set handle [open $::env(REPORTS_DIR)/eco_$mode.txt w]
puts $handle $before
puts $handle $after
close $handle

log_cmd write_db $::env(CTX_ECO_OUT)
