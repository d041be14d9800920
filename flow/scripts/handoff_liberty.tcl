# ==============================================================================
# handoff_liberty.tcl : timing view of the block at one corner
# ==============================================================================

set corner $::env(CTX_CORNER)
set view   $::env(CTX_HANDOFF)/ashtarak_ctx.$corner.lib

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------
# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output delays.
read_db $::env(CTX_HANDOFF_DB)
foreach library $::env(CTX_LIBERTY) {
  read_liberty $library
}
read_spef $::env(CTX_SPEF)

set ::clock_tree_built 1
read_sdc $::env(CTX_VIEW_SDC)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Timing view
# ------------------------------------------------------------------------------
write_timing_model -library_name ashtarak_ctx_$corner -cell_name ashtarak_ctx $view.tmp

set handle [open $view.tmp]
set body   [read $handle]
close $handle

# write_timing_model gives a pin's timing groups in no fixed order: the
# same layout gave scan_en's setup arcs to axi_clk, core_clk and link_clk
# in two orders in two runs (S30 against S23), so that the view differed
# from the committed one. Each run of timing groups inside a pin is put in
# the order of its related pin, timing type and text.
proc timing_key {group} {
  set related ""
  set type ""
  regexp {related_pin\s*:\s*"([^"]*)"} $group -> related
  regexp {timing_type\s*:\s*([A-Za-z_]+)} $group -> type
  return [list $related $type $group]
}

proc sort_timing_groups {body} {
  set out {}
  set run {}
  set group {}
  set depth 0
  foreach line [split $body "\n"] {
    if {$depth > 0} {
      lappend group $line
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        lappend run [join $group "\n"]
        set group {}
      }
      continue
    }
    if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set group [list $line]
      set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$depth == 0} {
        error "handoff_liberty: a timing group opens and closes on one line: $line"
      }
      continue
    }
    if {[llength $run]} {
      foreach item [lsort -index 0 -dictionary [lsort -index 1 [lsort -index 2 [lmap g $run {timing_key $g}]]]] {
        lappend out [lindex $item 2]
      }
      set run {}
    }
    lappend out $line
  }
  if {$depth != 0 || [llength $run]} {
    error "handoff_liberty: the view ends inside a timing group"
  }
  return [join $out "\n"]
}

set handle [open $view w]
puts $handle "/* ashtarak_ctx at $corner, functional mode. Scan shift and capture are not modelled. */"
puts -nonewline $handle [sort_timing_groups $body]
close $handle
file delete $view.tmp
