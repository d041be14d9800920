# ==============================================================================
# handoff_sdc.tcl : standalone constraints of one mode for integration
# ==============================================================================

set mode      $::env(CTX_MODE)
set out       $::env(CTX_HANDOFF)
set work      $::env(CTX_HANDOFF_WORK)
set mode_file $::env(CTX_ROOT)/constraints/ashtarak_ctx_$mode.sdc
set common    $::env(CTX_ROOT)/constraints/ashtarak_ctx_common.sdc

proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  return $lines
}

proc write_lines {path lines} {
  set handle [open $path w]
  puts $handle [join $lines "\n"]
  close $handle
}

# ------------------------------------------------------------------------------
# Shared file inlined
# ------------------------------------------------------------------------------
# The shared file's banner and opening note are dropped, and its sections
# follow the mode's.
set common_lines [read_lines $common]
set first        [lsearch -regexp [lrange $common_lines 3 end] {^# -{20,}$}]
set common_lines [linsert [lrange $common_lines [expr {$first + 3}] end] 0 ""]
set inlined {}
set found   0
foreach line [read_lines $mode_file] {
  if {$line eq "source constraints/ashtarak_ctx_common.sdc"} {
    lappend inlined {*}$common_lines
    incr found
  } else {
    lappend inlined $line
  }
}
if {$found != 1} {
  error "$mode_file sources the shared file $found times, not once"
}
write_lines $work/ashtarak_ctx_${mode}_inlined.sdc $inlined

# ------------------------------------------------------------------------------
# Mean clock arrival
# ------------------------------------------------------------------------------
# The port budgets count from the register nearest the mean clock arrival,
# which sign-off's helper finds on the routed layout. The file is read here at
# both corners, and the register that the helper chose for each clock is
# written into the copy, so that the copy needs no helper.
read_db $::env(CTX_HANDOFF_DB)

define_corners slow fast
foreach library $::env(CTX_SLOW_LIBERTY) {
  read_liberty -corner slow $library
}
foreach library $::env(CTX_FAST_LIBERTY) {
  read_liberty -corner fast $library
}
read_spef -corner slow $::env(CTX_SLOW_SPEF)
read_spef -corner fast $::env(CTX_FAST_SPEF)

set ::clock_tree_built 1
read_sdc $work/ashtarak_ctx_${mode}_inlined.sdc

set chosen {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  regexp {^([^,]+),(.*)$} $key -> clock pin
  if {[dict exists $chosen $clock] && [dict get $chosen $clock] ne $pin} {
    error "$clock has two mean arrival registers: [dict get $chosen $clock] and $pin"
  }
  dict set chosen $clock $pin
  puts "mean arrival $mode $clock: $pin"
}

set standalone {}
set resolved   {}
foreach line $inlined {
  if {$line eq "source /opt/signoff/sdc.tcl"} {
    lappend standalone "# Port delays count from the clock arrival at the register nearest the"
    lappend standalone "# mean arrival of the routed layout, named below as the reference pin."
    continue
  }
  # A call in a branch that this mode skips was never made, and keeps the clock alone
  if {[regexp {^(.*)\[at_mean_arrival (\w+)\](.*)$} $line -> head clock tail]} {
    if {[dict exists $chosen $clock]} {
      set line "$head\[list -clock $clock -reference_pin \[get_pins {[dict get $chosen $clock]}\]\]$tail"
      dict set resolved $clock 1
    } else {
      set line "$head\[list -clock $clock\]$tail"
    }
  }
  if {[string match *at_mean_arrival* $line] || [string match *mean_clock_arrival* $line]} {
    error "unresolved helper call in mode $mode: $line"
  }
  lappend standalone $line
}
if {[lsort [dict keys $resolved]] ne [lsort [dict keys $chosen]]} {
  error "mode $mode measured [dict keys $chosen] but resolved [dict keys $resolved]"
}
write_lines $out/ashtarak_ctx_$mode.sdc $standalone
puts "handoff sdc $mode: reference pins for [lsort [dict keys $resolved]]"

# ------------------------------------------------------------------------------
# Timing view constraints
# ------------------------------------------------------------------------------
# write_timing_model counts the input driving cell into every arc, so the
# view is written from a copy without set_driving_cell and set_load.
if {$mode eq "func"} {
  set view    {}
  set removed 0
  foreach line $standalone {
    if {[regexp {^set_(driving_cell|load)\s} $line]} {
      incr removed
      continue
    }
    lappend view $line
  }
  if {$removed != 2} {
    error "expected one set_driving_cell and one set_load in mode $mode, found $removed"
  }
  write_lines $work/ashtarak_ctx_view.sdc $view
}
