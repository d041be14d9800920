# ==============================================================================
# scan_stitch.tcl : eight scan chains by domain and location
# ==============================================================================

# Runs after global placement, so that the chains follow the cells' places
# and repair and legalization see the chain wires. The flow sources this
# inside a procedure, so what the procedures below share is global.
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Domain of each scan flop
# ------------------------------------------------------------------------------
# A flop's clock is traced back through buffers, inverters and clock gates to
# the clock mux of its domain.
set ::scan_roots [dict create u_core_occ/u_clock_mux/u_cell core \
                       u_link_occ/u_clock_mux/u_cell link \
                       u_axi_clock_mux/u_cell        axi]
set chains_of [dict create core {0 1 2 3} link {4 5 6} axi {7}]

proc clock_domain {net} {
  set path {}
  set domain ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set key [$net getName]
    if {[info exists ::scan_domain_of_net($key)]} {
      set domain $::scan_domain_of_net($key)
      break
    }
    lappend path $key
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[dict exists $::scan_roots [$driver getName]]} {
      set domain [dict get $::scan_roots [$driver getName]]
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {__(clk)?(buf|inv|dlygate|dlclkp|sdlclkp)} $master]} {
      set input [expr {[string match *dlclkp* $master] ? "CLK" : "A"}]
      set net [[$driver findITerm $input] getNet]
    } else {
      break
    }
  }
  foreach key $path {
    set ::scan_domain_of_net($key) $domain
  }
  return $domain
}

# ------------------------------------------------------------------------------
# Chain ends
# ------------------------------------------------------------------------------
# Each chain runs from the output of its head register, which samples
# scan_in, to the shift input of its tail register, which drives scan_out.
# Both are axi domain registers of the RTL. Synthesis names the tail after
# the port, so it is found as the register that the head feeds.
set heads {}
set tails {}
for {set chain 0} {$chain < 8} {incr chain} {
  set head ""
  foreach inst [$block getInsts] {
    if {[string first "scan_head\[$chain\]" [string map {\\ {}} [$inst getName]]] == 0} {
      set head $inst
    }
  }
  if {$head eq ""} {
    error "scan_stitch: no head register for chain $chain"
  }
  set fed {}
  foreach term [[[$head findITerm Q] getNet] getITerms] {
    if {[[$term getMTerm] getName] eq "D" && [regexp {^sky130_fd_sc_hd__s?df} [[[$term getInst] getMaster] getName]]} {
      lappend fed [$term getInst]
    }
  }
  if {[llength $fed] != 1} {
    error "scan_stitch: head register of chain $chain feeds [llength $fed] registers, one expected"
  }
  lappend heads $head
  lappend tails [lindex $fed 0]
}
set tail_names [lmap inst $tails {$inst getName}]

set flops [dict create core {} link {} axi {}]
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]]} {
    continue
  }
  if {[$inst getName] in $tail_names} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    set clock [$inst findITerm CLK_N]
  }
  set domain [clock_domain [$clock getNet]]
  if {$domain eq ""} {
    error "scan_stitch: no domain found for the clock of [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst $x $y [expr {[$inst findITerm CLK_N] ne "NULL"}]]
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------
# A domain is cut into one group per chain across its longer side. Each group
# is walked as a U, out along its long axis in one half and back in the
# other, in bands of 20 um, so that the chain starts and ends at one end.
set ::scan_band_width 20.0

proc long_axis {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {$width >= $height ? 1 : 2}]
}

proc split_even {items count index} {
  set sorted [lsort -integer -index $index $items]
  set groups {}
  set size [expr {double([llength $sorted]) / $count}]
  for {set group 0} {$group < $count} {incr group} {
    lappend groups [lrange $sorted [expr {int(round($group * $size))}] [expr {int(round(($group + 1) * $size)) - 1}]]
  }
  return $groups
}

proc serpentine {items long short descending} {
  set band_dbu [expr {int($::scan_band_width * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set bands [dict create]
  foreach item $items {
    dict lappend bands [expr {[lindex $item $long] / $band_dbu}] $item
  }
  set order {}
  set flip 0
  foreach band [lsort -integer {*}[expr {$descending ? "-decreasing" : "-increasing"}] [dict keys $bands]] {
    lappend order {*}[lsort -integer {*}[expr {$flip ? "-decreasing" : "-increasing"}] -index $short [dict get $bands $band]]
    set flip [expr {!$flip}]
  }
  return $order
}

proc chain_order {items} {
  set long [long_axis $items]
  set short [expr {3 - $long}]
  lassign [split_even $items 2 $short] out back
  set order [concat [serpentine $out $long $short 1] [serpentine $back $long $short 0]]

  # Falling-edge flops shift first, so that no lockup latch is needed
  set falling [lmap item $order {expr {[lindex $item 3] ? $item : [continue]}}]
  set rising  [lmap item $order {expr {[lindex $item 3] ? [continue] : $item}}]
  set order [concat $falling $rising]

  # A chain must not end on a synchronizer's first stage
  for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
    if {![string match *sync_stage1* [[lindex $order $index 0] getName]]} {
      break
    }
  }
  set last [lindex $order $index]
  set order [lreplace $order $index $index]
  lappend order $last
  return [lmap item $order {lindex $item 0}]
}

proc output_net {inst} {
  set term [$inst findITerm Q]
  if {[$term getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $term connect $net
  }
  return [$term getNet]
}

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %-6s %7s  %-50s %s" chain domain flops first last]
dict for {domain items} $flops {
  set chains [dict get $chains_of $domain]
  set groups [split_even $items [llength $chains] [long_axis $items]]
  foreach chain $chains group $groups {
    set order [chain_order $group]
    set net [output_net [lindex $heads $chain]]
    foreach inst [concat $order [list [lindex $tails $chain]]] {
      set shift_in [$inst findITerm SCD]
      $shift_in disconnect
      $shift_in connect $net
      set net [output_net $inst]
    }
    puts $report [format "%-6d %-6s %7d  %-50s %s" $chain $domain [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
}
close $report

puts [exec cat $::env(REPORTS_DIR)/scan_chains.txt]
