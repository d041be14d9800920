# ==============================================================================
# clock_trunk.tcl : OCC muxes, trunks and taps of both domains
# ==============================================================================

# Each domain is driven from one point by fixed tap buffers, one for each
# compact group of at most 160 sinks, and the tree builder makes only the
# short tree of each group. A tree from the centre over the whole die took
# eight buffer levels, at about 0.37 ns each at ss, while the wire to a
# group 2 mm away adds about 0.3 ns to its tap.
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]

proc occ_mux {block occ} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $occ/* [$inst getName]] && [string match sky130_fd_sc_hd__mux2_* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "clock_trunk: [llength $found] clock muxes in $occ, one expected"
  }
  return $found
}

# The OCC mux drives the trunk buffers. As a mux2_2 it took 0.5 ns with a
# 0.3 ns slew for their load, so it is sized up with the same function.
proc occ_mux_sized {block occ} {
  set mux [occ_mux $block $occ]
  $mux swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
  return $mux
}

# Buffers from one point to another, the first at the start. The loads of
# the first net, or those given, move to the last buffer's output, and the
# nets of the chain are returned. New nets are marked as clock nets, since
# parasitic estimates otherwise give them met1 wiring instead of met4.
proc buffer_chain {block master name root_net from to count {loads {}}} {
  if {![llength $loads]} {
    set loads [lmap term [$root_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  }
  lassign $from from_x from_y
  lassign $to to_x to_y
  set net $root_net
  set nets [list $root_net]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {$count > 1 ? double($index) / ($count - 1) : 0.0}]
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    $buffer setLocation [expr {int($from_x + $share * ($to_x - $from_x))}] [expr {int($from_y + $share * ($to_y - $from_y))}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    lappend nets $net
  }
  foreach term $loads {
    $term disconnect
    $term connect $net
  }
  return $nets
}

proc centre_of {terms} {
  set sum_x 0
  set sum_y 0
  foreach term $terms {
    lassign [[$term getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $terms]}] [expr {$sum_y / [llength $terms]}]]
}

proc is_word_gate {term} {
  set inst [$term getInst]
  return [expr {[string match *dlclkp* [[$inst getMaster] getName]] && ![string match u_*_occ/* [$inst getName]]}]
}

# Loads cut in halves across the longer side of their box until each group
# has at most limit sinks and spans at most span, unless it has a quarter
# of limit or fewer. The tree builder gave one level more to groups over
# about 200 sinks, which it clusters first, and to groups over about 500 um.
proc split_groups {terms limit span {name group}} {
  set xs [lmap term $terms {lindex [[$term getInst] getLocation] 0}]
  set ys [lmap term $terms {lindex [[$term getInst] getLocation] 1}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $terms] <= $limit && ([llength $terms] <= $limit / 4 || max($width, $height) <= $span)} {
    return [list $name $terms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $terms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span ${name}0] \
    [split_groups [lrange $sorted $half end] $limit $span ${name}1]]
}

# Word gates in groups of a given size, taken from west to east
proc gate_groups {terms size} {
  set sorted [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $terms]
  set groups {}
  for {set index 0} {$index < [llength $sorted]} {incr index $size} {
    dict set groups gates_[expr {$index / $size}] [lrange $sorted $index [expr {$index + $size - 1}]]
  }
  return $groups
}

# One tap buffer for each group, fixed side by side on legal sites of the
# row nearest the given point, since the tree builder moves a root buffer
# to its sinks otherwise. The well taps of that row are stepped over.
# Returns the tap nets in the order of the groups.
proc place_taps {block master prefix net at groups} {
  set row ""
  foreach candidate [$block getRows] {
    set distance [expr {abs([lindex [$candidate getOrigin] 1] - [lindex $at 1])}]
    if {$row eq "" || $distance < $row_distance} {
      set row $candidate
      set row_distance $distance
    }
  }
  set site_width [[$row getSite] getWidth]
  set width [$master getWidth]
  set y [lindex [$row getOrigin] 1]
  set x [expr {[lindex $at 0] - [dict size $groups] * $width / 2}]
  set x [expr {$x - ($x - [lindex [$row getOrigin] 0]) % $site_width}]

  set fixed_spans {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box yMin] <= $y && [$box yMax] > $y} {
      lappend fixed_spans [list [$box xMin] [$box xMax]]
    }
  }
  set fixed_spans [lsort -integer -index 0 $fixed_spans]

  set tap_nets {}
  dict for {name members} $groups {
    foreach span $fixed_spans {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x $high
      }
    }
    set tap_net [lindex [buffer_chain $block $master ${prefix}_$name $net [list $x $y] [list $x $y] 1 $members] end]
    set tap [$block findInst ${prefix}_${name}_0]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus FIRM
    lappend tap_nets $tap_net
    incr x $width
    lassign [centre_of $members] member_x member_y
    puts [format "clock_trunk: %s_%s drives %d sinks about %.0f, %.0f um" $prefix $name [llength $members] \
      [ord::dbu_to_microns $member_x] [ord::dbu_to_microns $member_y]]
  }
  return $tap_nets
}

# Group taps for the registers and gate taps for the word gates of one
# net. Gate taps drive their four gates directly, which makes up for the
# gate and the word buffer below it. They stand beside their gates, since
# from the centre their wire gave the gates' clock pins 0.4 ns of slew at
# the typical corner, and the trunk takes the long wire instead. Returns
# the group tap nets, for the tree builder, and the gate tap nets.
proc domain_taps {block master prefix net at} {
  set gates {}
  set others {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    if {[is_word_gate $term]} {
      lappend gates $term
    } else {
      lappend others $term
    }
  }
  set group_nets [place_taps $block $master ${prefix}_tap $net $at [split_groups $others 160 400000]]
  set gate_nets {}
  dict for {name members} [gate_groups $gates 4] {
    lappend gate_nets {*}[place_taps $block $master ${prefix}_tap $net [centre_of $members] [dict create $name $members]]
  }
  return [list $group_nets $gate_nets]
}

# Trunk buffers beside the OCC mux, each driving the wire to at most size
# taps of the row. One buffer for all taps was slowed by their load.
proc trunk_buffers {block master prefix net at size} {
  set taps [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  set taps [lsort -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $taps]
  set trunk_nets {}
  for {set index 0} {$index < [llength $taps]} {incr index $size} {
    set chunk [lrange $taps $index [expr {$index + $size - 1}]]
    lappend trunk_nets [lindex [buffer_chain $block $master ${prefix}_[expr {$index / $size}] $net $at $at 1 $chunk] end]
  }
  return $trunk_nets
}

# ------------------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------------------
# The taps stand at the die centre, and buffers beside the OCC mux drive the
# trunk to them.
set core_mux [occ_mux_sized $block u_core_occ]
set core_net [[$core_mux findITerm X] getNet]
set die [$block getDieArea]
set centre [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]

# The tree builder gave the SRAMs a tree of their own, which clocked them
# 0.6 ns before the registers. Their pins leave the tree here and join the
# nearest register leaf once it is built.
set ::macro_clock_pins {}
foreach term [$core_net getITerms] {
  if {[[[$term getInst] getMaster] isBlock]} {
    lappend ::macro_clock_pins [list [[$term getInst] getName] [[$term getMTerm] getName]]
    $term disconnect
  }
}

lassign [domain_taps $block $master clock_core $core_net $centre] core_group_nets core_gate_nets
set core_trunks [trunk_buffers $block $master clock_core_trunk $core_net [$core_mux getLocation] 10]

# ------------------------------------------------------------------------------
# link_clk
# ------------------------------------------------------------------------------
# The link sinks fill the west column and the west end of the channel. The
# taps stand at their centre, and buffers beside the OCC mux drive the
# trunk to them.
set link_mux [occ_mux_sized $block u_link_occ]
set link_net [[$link_mux findITerm X] getNet]
set link_loads [lmap term [$link_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
lassign [domain_taps $block $master clock_link $link_net [centre_of $link_loads]] link_group_nets link_gate_nets
set link_trunks [trunk_buffers $block $master clock_link_trunk $link_net [$link_mux getLocation] 10]

# The trunks and the gate tap wires get the trunk wiring rule. The group
# tap wires are roots of the tree builder, which keeps them free of it.
set trunk_nets [concat $core_trunks $link_trunks $core_gate_nets $link_gate_nets]

# ------------------------------------------------------------------------------
# scan_clk to the link OCC
# ------------------------------------------------------------------------------
# The scan_clk pin is beside the core OCC, and the link OCC is 1.7 mm west.
# The port alone drove that wire slowly, so a buffer at the pin takes it.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_at [list [$scan_box xMin] [expr {[$scan_box yMin] - 20000}]]
lappend trunk_nets [lindex [buffer_chain $block $master clock_scan_link $scan_net $scan_at $scan_at 1 [list [$link_mux findITerm A1]]] end]
