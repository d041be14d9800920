# ==============================================================================
# clock_tree.tcl : clock trees of every domain, balanced by structure
# ==============================================================================

# Every sink of a domain sits behind the same five levels after its mux: a
# root buffer beside the mux, a trunk buffer at the domain's centre, a
# tap, a region inverter or word gate, and a leaf or word buffer; behind
# a word gate, the gate's own buffer beside it comes between. Group
# taps are inverters side by side at the centre, each driving the long
# wire to its region, whose inverter restores the polarity. Taps of the
# regions behind a macro row are buffers beside their regions, and their
# trunk inverter drives the long wire, as the trunk buffer of gate taps
# beside their gates does.
# Sinks are clustered by recursive bisection, and the taps are sized
# afterwards to even out the wire lengths.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
set leaf_sinks    20
set leaf_span     150.0
set region_leaves 8
set region_span   400.0
set gate_count    4
set gate_span     250.0
set untapped      {clock_link}
set word_span     270.0
set trunk_taps    6
set root_trunks   3
set remote_span   600.0
set macro_margin  12.0

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------
proc um {value} {
  return [expr {int(round($value * $::dbu))}]
}

set core_box [$block getCoreArea]
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set margin [um $macro_margin]
    lappend ::macro_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}

# A point on a macro moves to the nearest side of the macro's margin
proc off_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box llx lly urx ury
    if {$x > $llx && $x < $urx && $y > $lly && $y < $ury} {
      set moves [list [list [expr {$x - $llx}] $llx $y] [list [expr {$urx - $x}] $urx $y] \
        [list [expr {$y - $lly}] $x $lly] [list [expr {$ury - $y}] $x $ury]]
      lassign [lindex [lsort -integer -index 0 $moves] 0] - x y
    }
  }
  set x [expr {max([$::core_box xMin], min([$::core_box xMax] - [um 20], $x))}]
  set y [expr {max([$::core_box yMin], min([$::core_box yMax] - [um 3], $y))}]
  return [list $x $y]
}

proc term_xy {term} {
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$term getAvgXY] found x y
    return [list $x $y]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

proc extent {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Halves of a list of {x y payload} items, split at the median of the
# longer side
proc halves {items} {
  lassign [extent $items] width height
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Groups of at most limit items within span microns
proc clusters {items limit span} {
  lassign [extent $items] width height
  if {[llength $items] == 1 || ([llength $items] <= $limit && max($width, $height) <= [um $span])} {
    return [list $items]
  }
  lassign [halves $items] low high
  return [concat [clusters $low $limit $span] [clusters $high $limit $span]]
}

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
proc new_cell {type name x y input} {
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$type]
  lassign [off_macro $x $y] x y
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm [expr {[string match *inv* $type] ? "Y" : "X"}]] connect $net
  return $net
}

proc move_terms {terms net} {
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
}

proc distance {from to} {
  return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------
# Taps on legal sites of the row nearest the given point, side by side and
# fixed, stepping over fixed cells. Returns the tap nets.
proc place_taps {type prefix input at count {first 0}} {
  set row ""
  foreach candidate [$::block getRows] {
    set box [$candidate getBBox]
    if {[lindex $at 0] < [$box xMin] || [lindex $at 0] > [$box xMax]} {
      continue
    }
    set gap [expr {abs([lindex [$candidate getOrigin] 1] - [lindex $at 1])}]
    if {$row eq "" || $gap < $row_gap} {
      set row $candidate
      set row_gap $gap
    }
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$type]
  set site [[$row getSite] getWidth]
  set width [$master getWidth]
  set y [lindex [$row getOrigin] 1]
  set x [expr {[lindex $at 0] - $count * $width / 2}]
  set x [expr {$x - ($x - [lindex [$row getOrigin] 0]) % $site}]
  set fixed {}
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    if {[$inst isFixed] && [$box yMin] <= $y && [$box yMax] > $y} {
      lappend fixed [list [$box xMin] [$box xMax]]
    }
  }
  set fixed [lsort -integer -index 0 $fixed]
  set nets {}
  for {set index 0} {$index < $count} {incr index} {
    foreach span $fixed {
      lassign $span low high
      if {$x < $high && $x + $width > $low} {
        set x [expr {$high + ($site - ($high - [lindex [$row getOrigin] 0]) % $site) % $site}]
      }
    }
    set name ${prefix}_[expr {$first + $index}]
    set net [new_cell $type $name 0 0 $input]
    set tap [$::block findInst $name]
    $tap setOrient [$row getOrient]
    $tap setLocation $x $y
    $tap setPlacementStatus FIRM
    lappend nets $net
    incr x $width
  }
  return $nets
}

# ------------------------------------------------------------------------------
# Domain tree
# ------------------------------------------------------------------------------
proc domain_tree {prefix root_net centre} {
  global leaf_sinks leaf_span region_leaves region_span gate_count gate_span trunk_taps word_span remote_span
  set loads [lmap term [$root_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]

  # Word gates with two word buffers each, and a half whose flops span
  # over word_span um (width and height) split again: at tt the link word
  # halves of 346 to 384 um gave their clock pins up to 154.72 ps of slew
  # against 150 (run S16), and in run S40 a core half of 281 um with 19
  # flops gave 154.76 ps. 22 of S40's 268 halves spanned over 270 um. A
  # split of all 22 link halves over 250 um made the link tree later
  # (trial S11), since each split adds a load to its gate.
  set gates {}
  set sinks {}
  set words 0
  foreach term $loads {
    set inst [$term getInst]
    if {[string match *dlclkp* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
      set word_net [[$inst findITerm GCLK] getNet]
      set flops [lmap load [$word_net getITerms] {expr {[$load isInputSignal] ? [list {*}[term_xy $load] $load] : [continue]}}]
      # The gate drives one clock buffer beside it, and that buffer the
      # wire to the word buffers. Driving that wire itself, the gate took
      # 0.685 ns to a slew of 0.609 ns at ss in run S42, where the three
      # and four word buffers of the split halves loaded it with 0.132 pF,
      # and the word buffer behind it took 0.547 ns more at that slew; its
      # flops were core_clk's latest at 3.971 ns. The buffer made core_clk
      # 0.108 ns and link_clk 0.045 ns earlier in the tree trial on S42's
      # placement (trials T12 and T12a).
      set word_net [new_cell clkbuf_16 ${prefix}_gate_buf_[llength $gates] {*}[term_xy [$inst findITerm GCLK]] $word_net]
      set parts {}
      foreach half [halves $flops] {
        lassign [extent $half] width height
        if {$width + $height > [um $word_span]} {
          lappend parts {*}[halves $half]
        } else {
          lappend parts $half
        }
      }
      foreach half $parts {
        lassign [centroid $half] x y
        move_terms [lmap item $half {lindex $item 2}] [new_cell clkbuf_16 ${prefix}_word_$words $x $y $word_net]
        incr words
      }
      lappend gates [list {*}[term_xy $term] $term]
    } else {
      lappend sinks [list {*}[term_xy $term] $term]
    }
  }

  # Leaves, and regions of leaves
  set leaves {}
  foreach cluster [clusters $sinks $leaf_sinks $leaf_span] {
    lassign [centroid $cluster] x y
    set index [llength $leaves]
    move_terms [lmap item $cluster {lindex $item 2}] [new_cell clkbuf_16 ${prefix}_leaf_$index $x $y $root_net]
    lappend leaves [list $x $y [[$::block findInst ${prefix}_leaf_$index] findITerm A]]
  }
  # A lone leaf of a few sinks joins the nearest larger cluster, since as a
  # region of its own it was clocked far earlier than the rest.
  set leaf_clusters [clusters $leaves $region_leaves $region_span]
  set kept {}
  set lone {}
  foreach cluster $leaf_clusters {
    set sink_count 0
    foreach item $cluster {
      set leaf_net [[[[lindex $item 2] getInst] findITerm X] getNet]
      incr sink_count [expr {[llength [$leaf_net getITerms]] - 1}]
    }
    if {[llength $cluster] == 1 && $sink_count <= 4 && [llength $leaf_clusters] > 1} {
      lappend lone [lindex $cluster 0]
    } else {
      lappend kept $cluster
    }
  }
  foreach item $lone {
    set nearest 0
    set best ""
    for {set index 0} {$index < [llength $kept]} {incr index} {
      set gap [distance [lrange $item 0 1] [centroid [lindex $kept $index]]]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set nearest $index
      }
    }
    lset kept $nearest [concat [lindex $kept $nearest] [list $item]]
  }

  set regions {}
  foreach cluster $kept {
    lassign [centroid $cluster] x y
    set index [llength $regions]
    move_terms [lmap item $cluster {lindex $item 2}] [new_cell clkinv_16 ${prefix}_region_$index $x $y $root_net]
    lappend regions [list $x $y [[$::block findInst ${prefix}_region_$index] findITerm A]]
  }

  # Group taps, one for each region. A region in the strip north of the
  # gather row or south of the scatter row, behind a macro as seen from the
  # centre, has its tap in that strip beside it, with the other taps of its
  # side within remote_span. Their trunk inverter at the centre drives the
  # one long wire through the row to them, and the taps are clock buffers,
  # which keeps the polarity and loads that wire less. With every tap at
  # the centre, each such region had a wire of its own through the gaps of
  # the row, and the global router sent two of them round through the far
  # gap of the gather row (3,816 and 3,520 um of route for 1,671 and 1,482
  # um of span, probe Q17), which left 0.7915 ns of slew at a region input
  # at ss (run S36).
  set centre_y [lindex $centre 1]
  set strip_low  [tcl::mathfunc::min {*}[lmap box $::macro_boxes {lindex $box 1}]]
  set strip_high [tcl::mathfunc::max {*}[lmap box $::macro_boxes {lindex $box 3}]]
  set central {}
  set remote [dict create north {} south {}]
  foreach region $regions {
    lassign [off_macro {*}[lrange $region 0 1]] x y
    set side ""
    foreach box $::macro_boxes {
      lassign $box llx lly urx ury
      if {$x > $llx && $x < $urx && ($y >= $strip_high || $y <= $strip_low) && min($y, $centre_y) <= $lly && max($y, $centre_y) >= $ury} {
        set side [expr {$y > $centre_y ? "north" : "south"}]
      }
    }
    if {$side eq ""} {
      lappend central $region
    } else {
      dict lappend remote $side $region
    }
  }
  # The taps at the centre stand in one row, west to east in the order of
  # their regions' x, so that no tap wire runs back along the row past the
  # other taps. In the order of the bisection, the north-west regions had
  # their taps 250 to 350 um east of the row's west end, and in run S46 the
  # detailed router took tap 23's wire along the crowded row on met1 (646
  # um of met1 and 254 um of met2 in 2,082 um, 1,968 ohm), which left 1.08
  # ns of slew at its region's input at ss.
  set central [lsort -integer -index 0 $central]
  set tap_count 0
  foreach region $central net [place_taps clkinv_16 ${prefix}_tap $root_net $centre [llength $central]] {
    move_terms [list [lindex $region 2]] $net
    incr tap_count
  }
  set remote_groups {}
  foreach side {north south} {
    if {![llength [dict get $remote $side]]} {
      continue
    }
    foreach group [clusters [dict get $remote $side] $trunk_taps $remote_span] {
      set names {}
      foreach region $group net [place_taps clkbuf_16 ${prefix}_tap $root_net [centroid $group] [llength $group] $tap_count] {
        move_terms [list [lindex $region 2]] $net
        lappend names ${prefix}_tap_$tap_count
        incr tap_count
      }
      lappend remote_groups $names
    }
  }

  # Gate taps beside groups of gates. In the trees named in untapped, the
  # gates hang on their trunk buffer's wire instead, up to two groups'
  # worth a trunk, and their clock pins see the slew at the end of that
  # wire. link_clk's latest sinks sat behind its gate taps: without them,
  # link_clk came out 0.225 ns earlier in the tree trial on S42's placement
  # (3.277 to 3.052 ns, trials T12f and T12h). Without core_clk's gate taps
  # as well, the global route of run S45 ended congested (GRT-0116) along
  # the core tap row at the die centre.
  set gate_groups {}
  if {$prefix ni $::untapped && [llength $gates]} {
    set gate_groups [clusters $gates $gate_count $gate_span]
  }
  set index 0
  foreach group $gate_groups {
    set net [lindex [place_taps clkbuf_16 ${prefix}_gate_tap_$index $root_net [centroid $group] 1] 0]
    move_terms [lmap item $group {lindex $item 2}] $net
    incr index
  }

  # Trunk buffers at the centre, one for up to trunk_taps group taps at the
  # centre, one for each group of taps beside their regions and one for
  # each pair of gate taps, or for each group of up to twice gate_count
  # untapped gates within 600 um, which drives the long wire to them.
  # Root buffers beside the mux drive the wire to the centre, so that no
  # cell of the trunk drives more than a few loads and its wire.
  set driver [[lindex [lmap term [$root_net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getInst]
  lassign [term_xy [$driver findITerm X]] mux_x mux_y
  set group_terms {}
  set gate_terms {}
  set remote_terms [dict create]
  foreach term [$root_net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set item [list {*}[term_xy $term] $term]
    set name [[$term getInst] getName]
    set group [lsearch -index 0 -all [lmap names $remote_groups {list [expr {$name in $names}]}] 1]
    if {[string match *gate_tap* $name] || [string match *dlclkp* [[[$term getInst] getMaster] getName]]} {
      lappend gate_terms $item
    } elseif {[llength $group]} {
      dict lappend remote_terms [lindex $group 0] $item
    } else {
      lappend group_terms $item
    }
  }
  set chunks {}
  set group_terms [lsort -integer -index 0 $group_terms]
  for {set start 0} {$start < [llength $group_terms]} {incr start $trunk_taps} {
    lappend chunks [lrange $group_terms $start [expr {$start + $trunk_taps - 1}]]
  }
  set remote_chunks [llength $chunks]
  dict for {group items} $remote_terms {
    lappend chunks $items
  }
  set remote_chunks [list $remote_chunks [expr {[llength $chunks] - 1}]]
  if {[llength $gate_terms]} {
    lappend chunks {*}[clusters $gate_terms [expr {[llength $gate_groups] ? 2 : 2 * $gate_count}] 600.0]
  }
  set trunks {}
  foreach chunk $chunks {
    set name ${prefix}_trunk_[llength $trunks]
    set index [llength $trunks]
    set type [expr {$index >= [lindex $remote_chunks 0] && $index <= [lindex $remote_chunks 1] ? "clkinv_16" : "clkbuf_16"}]
    move_terms [lmap item $chunk {lindex $item 2}] [new_cell $type $name {*}$centre $root_net]
    lappend trunks [list {*}$centre [[$::block findInst $name] findITerm A]]
  }
  # Each root buffer drives root_trunks trunk buffers. At six, in run S42,
  # the root buffer of the gate trunks drove 0.364 pF, with 0.558 ns of
  # slew at ss at its output, and every trunk behind it was slowed by that
  # slew; with three, core_clk's tree trial on S42's placement came out
  # 0.123 ns earlier and 0.168 ns narrower (trial T12b).
  set roots 0
  for {set start 0} {$start < [llength $trunks]} {incr start $::root_trunks} {
    set chunk [lrange $trunks $start [expr {$start + $::root_trunks - 1}]]
    move_terms [lmap item $chunk {lindex $item 2}] [new_cell clkbuf_16 ${prefix}_root_$roots $mux_x $mux_y $root_net]
    incr roots
  }
  puts [format "clock_tree: %s %d loads, %d gates with %d word buffers and %d gate taps, %d leaves in %d regions, %d of them with taps beside them in %d groups, %d trunk and %d root buffers" \
    $prefix [llength $loads] [llength $gates] $words [llength $gate_groups] [llength $leaves] [llength $regions] \
    [expr {[llength $regions] - [llength $central]}] [llength $remote_groups] [llength $trunks] $roots]
}

# ------------------------------------------------------------------------------
# Tap sizes
# ------------------------------------------------------------------------------
# Clock pins below a cell, through buffers and word gates
proc cell_sinks {inst} {
  set sinks {}
  set nets [list [[lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set load [$term getInst]
      set master [[$load getMaster] getName]
      if {[regexp {__clk(buf|inv)} $master]} {
        lappend nets [[lindex [lmap out [$load getITerms] {expr {[$out isOutputSignal] ? $out : [continue]}}] 0] getNet]
      } elseif {[string match *dlclkp* $master]} {
        lappend nets [[$load findITerm GCLK] getNet]
      } elseif {[$term isClocked] || [[$load getMaster] isBlock]} {
        lappend sinks "[$load getName]/[[$term getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Latest arrival of a rising clock edge at the slow corner, in ns
proc late_arrival {name} {
  set latest 0.0
  set paths [[lindex [[get_pins $name] vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ \S+ \^ \(clock prop\)} [$path tag]]} {
      set latest [expr {max($latest, [$path arrival] * 1e9)}]
    }
  }
  $paths finish
  return $latest
}

proc mean_arrival {inst} {
  set times [lmap pin [cell_sinks $inst] {late_arrival $pin}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Each tap takes the size at which its sinks' mean arrival is latest while
# it stays within 30 ps of the target (the latest tap at full size), with
# its own slew under 0.45 ns at ss, well inside the 0.75 ns limit. Region
# inverters below taps that stay early are sized the same way. The means
# at each size are measured with every tap of a kind at that size at once,
# and one step back corrects for the trunk buffers' lighter loads. The
# smallest size is not always the latest: a small region inverter of a
# few leaves speeds up the long tap wire ahead of it more than it slows
# itself, and in S22's tree stage the earliest link tap mean fell from
# 2.455 ns at full size to 2.338 ns at the smallest (probe Q9).
proc family {inst} {
  return [expr {[string match *clkinv* [[$inst getMaster] getName]] ? "clkinv" : "clkbuf"}]
}

# Worst slew at the cell's output, and for a tap beside its region also at
# its input, at the end of the trunk wire through the row
proc tap_slew {inst} {
  set slew 0.0
  set pins [expr {[family $inst] eq "clkinv" ? "Y" : "X"}]
  if {[family $inst] eq "clkbuf" && [regexp {^clock_[a-z]+_tap_\d+$} [$inst getName]]} {
    lappend pins A
  }
  foreach pin $pins {
    set pin [get_pins [$inst getName]/$pin]
    set slew [expr {max($slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  return $slew
}

proc tap_means {taps {slew_limit 1e9}} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set means [dict create]
  foreach inst $taps {
    dict set means $inst [expr {[tap_slew $inst] > $slew_limit ? 1e9 : [mean_arrival $inst]}]
  }
  return $means
}

proc swap_all {taps size} {
  foreach inst $taps {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[family $inst]_$size]
  }
}

proc size_taps {prefix} {
  set groups [lmap inst [$::block getInsts] {expr {[regexp "^${prefix}_tap_" [$inst getName]] ? $inst : [continue]}}]
  set gate_taps [lmap inst [$::block getInsts] {expr {[regexp "^${prefix}_gate_tap_" [$inst getName]] ? $inst : [continue]}}]
  set taps [concat $groups $gate_taps]
  set before [tap_means $taps]
  set target [tcl::mathfunc::max {*}[dict values $before]]

  # Taps first, all of a kind at one size at a time
  set choice [dict create]
  set latest [dict create]
  foreach inst $taps {
    dict set choice $inst 16
    dict set latest $inst [dict get $before $inst]
  }
  foreach {group_size gate_size} {8 8 4 4 2 4} {
    swap_all $groups $group_size
    swap_all $gate_taps $gate_size
    set means [tap_means $taps 0.45]
    foreach inst $taps {
      set mean [dict get $means $inst]
      if {$mean <= $target + 0.03 && $mean > [dict get $latest $inst]} {
        dict set choice $inst [expr {$inst in $groups ? $group_size : $gate_size}]
        dict set latest $inst $mean
      }
    }
  }
  foreach inst $taps {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[family $inst]_[dict get $choice $inst]]
  }

  # Then the region inverters below group taps that are still early
  set means [tap_means $taps 0.45]
  set early {}
  foreach inst $groups {
    if {[dict get $means $inst] < $target - 0.1} {
      lappend early $inst
    }
  }
  set region_of [dict create]
  foreach inst $early {
    dict set region_of $inst [[lindex [lmap term [[[$inst findITerm [expr {[family $inst] eq "clkinv" ? "Y" : "X"}]] getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}] 0] getInst]
  }
  set region_choice [dict create]
  set latest [dict create]
  foreach inst $early {
    dict set latest $inst [dict get $means $inst]
  }
  foreach size {8 4} {
    swap_all [dict values $region_of] $size
    set means [tap_means $early 0.45]
    foreach inst $early {
      set mean [dict get $means $inst]
      if {$mean <= $target + 0.03 && $mean > [dict get $latest $inst] && [tap_slew [dict get $region_of $inst]] <= 0.45} {
        dict set region_choice $inst $size
        dict set latest $inst $mean
      }
    }
  }
  dict for {inst region} $region_of {
    $region swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_[expr {[dict exists $region_choice $inst] ? [dict get $region_choice $inst] : 16}]]
  }

  # Early group taps are sized once more, below their size, now that their
  # regions are sized: a region inverter sized down loads its tap less, so
  # a smaller tap then keeps its slew. In run S42 the earliest core_clk
  # sinks (2.545 ns at ss) hung on a clkinv_4 region inverter behind a
  # clkinv_16 tap. Alone, this second sizing made core_clk's skew in the
  # tree trial on S42's placement 0.062 ns narrower (1.159 to 1.097 ns,
  # trials T12 and T12c), and with the gate buffers and three trunks a
  # root that tap became a clkinv_4 (trial T12f).
  set means [tap_means $taps 0.45]
  set retried [lmap inst $groups {expr {[dict get $means $inst] < $target - 0.1 ? $inst : [continue]}}]
  set latest [dict create]
  foreach inst $retried {
    dict set latest $inst [dict get $means $inst]
  }
  foreach size {8 4 2 1} {
    set trial [lmap inst $retried {expr {$size < [dict get $choice $inst] ? $inst : [continue]}}]
    if {![llength $trial]} {
      continue
    }
    set masters [lmap inst $trial {[$inst getMaster] getName}]
    swap_all $trial $size
    set means [tap_means $trial 0.45]
    foreach inst $trial master $masters {
      set mean [dict get $means $inst]
      if {$mean <= $target + 0.03 && $mean > [dict get $latest $inst]} {
        dict set choice $inst $size
        dict set latest $inst $mean
      } else {
        $inst swapMaster [[ord::get_db] findMaster $master]
      }
    }
  }
  foreach inst $taps {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[family $inst]_[dict get $choice $inst]]
  }

  # One step back up for a tap that the lighter trunk load left late
  set sizes {16 8 4 2}
  set means [tap_means $taps 0.45]
  foreach inst $taps {
    set size [dict get $choice $inst]
    if {[dict get $means $inst] > $target + 0.06 && $size != 16} {
      set size [lindex $sizes [expr {[lsearch $sizes $size] - 1}]]
      $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__[family $inst]_$size]
    }
  }
  set after [tap_means $taps]
  puts [format "size_taps: %s %d taps, means %.3f to %.3f ns at full size, %.3f to %.3f ns sized, target %.3f ns, %d of %d early regions sized" \
    $prefix [llength $taps] [tcl::mathfunc::min {*}[dict values $before]] [tcl::mathfunc::max {*}[dict values $before]] \
    [tcl::mathfunc::min {*}[dict values $after]] [tcl::mathfunc::max {*}[dict values $after]] $target \
    [dict size $region_choice] [llength $early]]
}

# ------------------------------------------------------------------------------
# Tap buffers
# ------------------------------------------------------------------------------
# Sizing alone cannot make the small early taps later: the tap and region
# inverters of a few sinks near the centre were already at their latest
# size in S22, 0.6 to 0.9 ns before the latest tap (probe Q9). So a group
# tap whose mean lies more than pad_early before the target gets one
# clock buffer ahead of it, beside it at the centre, sized among clkbuf_16
# to clkbuf_1 for the latest mean no later than pad_margin before the
# target, with the buffer's own slew under 0.45 ns at ss. A tap that no
# size brings within the target keeps no buffer. All new buffers of a
# round are measured at one size at once, and a buffer loads its trunk
# buffer less than the inverter it stands in front of, which makes the
# trunk's other taps earlier; a second round picks those up (trials T9b
# to T9e). A core_clk tap takes a buffer only when its mean lies more
# than core_pad_early before the target: with every core tap 0.15 ns
# early buffered, core_clk came out later and wider after routing (S31),
# and the repair round of S35 did not route. In the tree trial on S42's
# placement, buffers ahead of 46 core taps at 0.3 ns took core_clk's skew
# at ss from 0.822 to 0.634 ns and its insertion from 3.511 to 3.541 ns,
# and at 0.15 ns, ahead of 61 taps, to 0.700 and 3.607 ns (trials T12f,
# T12e and T12d).
set pad_early      0.15
set core_pad_early 0.3
set pad_margin     0.02
set pad_rounds     2

proc pad_taps {prefix pad_early} {
  global pad_margin pad_rounds
  set groups [lmap inst [$::block getInsts] {expr {[regexp "^${prefix}_tap_\\d+$" [$inst getName]] ? $inst : [continue]}}]
  set gate_taps [lmap inst [$::block getInsts] {expr {[regexp "^${prefix}_gate_tap_" [$inst getName]] ? $inst : [continue]}}]
  set taps [concat $groups $gate_taps]
  set before [tap_means $taps]
  set target [tcl::mathfunc::max {*}[dict values $before]]
  set padded [dict create]
  set count 0
  for {set round 1} {$round <= $pad_rounds} {incr round} {
    set means [tap_means $taps]
    set new {}
    foreach inst $groups {
      if {[dict exists $padded $inst] || [dict get $means $inst] >= $target - $pad_early} {
        continue
      }
      set input [$inst findITerm A]
      set trunk_net [$input getNet]
      set box [$inst getBBox]
      set name ${prefix}_pad_$count
      set net [new_cell clkbuf_16 $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMax] + [um 3]}] $trunk_net]
      move_terms [list $input] $net
      lappend new [list $inst [$::block findInst $name]]
      incr count
    }
    if {![llength $new]} {
      break
    }
    set choice [dict create]
    set latest [dict create]
    foreach size {16 8 4 2 1} {
      swap_all [lmap pair $new {lindex $pair 1}] $size
      set means [tap_means [lmap pair $new {lindex $pair 0}] 0.45]
      foreach pair $new {
        lassign $pair inst buffer
        set mean [dict get $means $inst]
        if {$mean <= $target - $pad_margin && [tap_slew $buffer] <= 0.45 && \
            (![dict exists $latest $inst] || $mean > [dict get $latest $inst])} {
          dict set choice $inst $size
          dict set latest $inst $mean
        }
      }
    }
    set kept 0
    foreach pair $new {
      lassign $pair inst buffer
      if {[dict exists $choice $inst]} {
        $buffer swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_[dict get $choice $inst]]
        dict set padded $inst $buffer
        incr kept
      } else {
        # No size keeps the tap within the target: the tap goes back on its trunk
        set net [[$buffer findITerm X] getNet]
        set trunk_net [[$buffer findITerm A] getNet]
        move_terms [list [$inst findITerm A]] $trunk_net
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        dict set padded $inst ""
      }
    }
    puts "pad_taps: $prefix round $round, [llength $new] early taps, $kept buffered"
  }
  set after [tap_means $taps]
  set buffered [llength [lmap buffer [dict values $padded] {expr {$buffer ne "" ? $buffer : [continue]}}]]
  puts [format "pad_taps: %s %d of %d group taps buffered, means %.3f to %.3f ns before, %.3f to %.3f ns after, target %.3f ns" \
    $prefix $buffered [llength $groups] [tcl::mathfunc::min {*}[dict values $before]] [tcl::mathfunc::max {*}[dict values $before]] \
    [tcl::mathfunc::min {*}[dict values $after]] [tcl::mathfunc::max {*}[dict values $after]] $target]
}

# ------------------------------------------------------------------------------
# axi tree
# ------------------------------------------------------------------------------
# axi_clk is core_clk divided outside the block and in phase at the pins,
# so the axi registers are clocked at the core_clk mean arrival. Its own
# tree is short, and clkbuf_16 stages between the mux and the trunk, each
# driving about 400 um of wire back and forth along the north strip, make
# up the difference.
proc all_sinks_mean {mux} {
  set times [lmap pin [cell_sinks $mux] {late_arrival $pin}]
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc balance_axi {core_mux axi_mux} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set core_mean [all_sinks_mean $core_mux]
  set axi_mean  [all_sinks_mean $axi_mux]
  set count [expr {max(0, int(round(($core_mean - $axi_mean) / 0.40)))}]
  lassign [term_xy [$axi_mux findITerm X]] x y
  set net [[$axi_mux findITerm X] getNet]
  set loads [lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set input [new_cell clkbuf_16 clock_axi_stage_$index [expr {$x - ($index % 2 ? [um 400] : 0)}] $y $input]
  }
  move_terms $loads $input
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  puts [format "balance_axi: core mean %.3f ns, axi mean %.3f ns with none, %.3f ns with %d stages" \
    $core_mean $axi_mean [all_sinks_mean $axi_mux] $count]
}

# ------------------------------------------------------------------------------
# Port registers
# ------------------------------------------------------------------------------
# Sign-off holds the registers on each interface's port paths within 0.5 ns
# of their domain's mean arrival at every corner. Leaves are clustered by
# place alone, so a port register can sit under a region that stays early:
# in run S10 u_link_rx0/input_valid was clocked at 2.287 ns against the
# link_clk mean of 2.794 ns at ss. A port register on a leaf more than
# port_margin from the domain's mean moves to the leaf of the same domain,
# no further than port_reach um away, whose sinks' mean lies nearest the
# domain's mean, if that brings it at least port_gain nearer. Registers
# behind word gates stay, since their gate is part of their function.
# Moving every register over 0.2 ns from the mean (180 of link_clk's, trial
# S13c) made the link tree later and tipped global routing into overflow;
# only those over 0.4 ns move, since sign-off's worst was 0.506 ns (S16).
set port_margin 0.4
set port_gain   0.1
set port_reach  300.0

proc is_register {inst} {
  return [regexp {__s?e?df} [[$inst getMaster] getName]]
}

# Registers met from the named ports through combinational cells, at most
# depth cells deep: forward from inputs to a register's data pins, backward
# from outputs to a register's output
proc port_registers {ports {depth 6}} {
  set found [dict create]
  foreach name $ports {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "port_registers: no port $name"
    }
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [list [$bterm getNet] 0]]
    set seen [dict create]
    while {[llength $nets]} {
      lassign [lindex $nets 0] net level
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach term [$net getITerms] {
        if {$input ? ![$term isInputSignal] : ![$term isOutputSignal]} {
          continue
        }
        set inst [$term getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        if {[is_register $inst]} {
          dict set found [$inst getName] $inst
        } elseif {$level < $depth} {
          foreach next [$inst getITerms] {
            if {$input ? [$next isOutputSignal] : [$next isInputSignal]} {
              lappend nets [list [$next getNet] [expr {$level + 1}]]
            }
          }
        }
      }
    }
  }
  return [dict values $found]
}

proc balance_ports {prefix mux ports} {
  global port_margin port_gain port_reach
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set mean [all_sinks_mean $mux]
  set leaves {}
  foreach inst [$::block getInsts] {
    if {[regexp "^${prefix}_leaf_\\d+$" [$inst getName]]} {
      lappend leaves [list $inst [mean_arrival $inst] [term_xy [$inst findITerm X]]]
    }
  }
  set registers [port_registers $ports]
  set moved 0
  set gated 0
  set stayed {}
  set worst_before 0.0
  foreach inst $registers {
    set clock [$inst findITerm CLK]
    set arrival [late_arrival [$inst getName]/CLK]
    set worst_before [expr {max($worst_before, abs($arrival - $mean))}]
    if {abs($arrival - $mean) <= $port_margin} {
      continue
    }
    set driver [lindex [lmap term [[$clock getNet] getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
    if {![regexp "^${prefix}_leaf_\\d+$" [$driver getName]]} {
      incr gated
      lappend stayed [$inst getName]
      continue
    }
    set at [term_xy $clock]
    set best ""
    set best_offset [expr {abs($arrival - $mean) - $port_gain}]
    foreach leaf $leaves {
      lassign $leaf candidate leaf_mean leaf_at
      if {[distance $at $leaf_at] <= [um $port_reach] && abs($leaf_mean - $mean) < $best_offset} {
        set best $candidate
        set best_offset [expr {abs($leaf_mean - $mean)}]
      }
    }
    if {$best eq ""} {
      lappend stayed [$inst getName]
      continue
    }
    move_terms [list $clock] [[$best findITerm X] getNet]
    incr moved
  }
  # A leaf that the moves took over its limits (leaf_sinks sinks within
  # leaf_span um) is clustered again, its further clusters on new leaves
  # at their centres, driven by the same region inverter: in S22
  # clock_link_leaf_23 took 52 sinks, and their clock pins broke the 150 ps
  # slew limit at tt.
  global leaf_sinks leaf_span
  set split 0
  set next_index 0
  foreach leaf $leaves {
    regexp {_(\d+)$} [[lindex $leaf 0] getName] -> index
    set next_index [expr {max($next_index, $index + 1)}]
  }
  foreach leaf $leaves {
    set inst [lindex $leaf 0]
    set net [[$inst findITerm X] getNet]
    set items [lmap term [$net getITerms] {expr {[$term isInputSignal] ? [list {*}[term_xy $term] $term] : [continue]}}]
    if {[llength $items] < 2} {
      continue
    }
    set parts [clusters $items $leaf_sinks $leaf_span]
    set input [[$inst findITerm A] getNet]
    foreach part [lrange $parts 1 end] {
      lassign [centroid $part] x y
      move_terms [lmap item $part {lindex $item 2}] [new_cell clkbuf_16 ${prefix}_leaf_$next_index $x $y $input]
      incr next_index
      incr split
    }
  }
  puts "balance_ports: $prefix $split leaves added where a leaf went over $leaf_sinks sinks or $leaf_span um"

  # A leaf left without a sink goes, with its net (a first build of S20
  # left clock_link_leaf_10 driving nothing)
  set emptied 0
  foreach leaf $leaves {
    set inst [lindex $leaf 0]
    set net [[$inst findITerm X] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr emptied
    }
  }
  puts "balance_ports: $prefix $emptied leaves left without a sink removed"
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set mean_after [all_sinks_mean $mux]
  set worst_after 0.0
  foreach inst $registers {
    set worst_after [expr {max($worst_after, abs([late_arrival [$inst getName]/CLK] - $mean_after))}]
  }
  puts [format "balance_ports: %s %d port registers, worst %.3f ns from the mean %.3f ns, %d moved, %d behind word gates, now worst %.3f ns from %.3f ns" \
    $prefix [llength $registers] $worst_before $mean [expr {$moved}] $gated $worst_after $mean_after]
  foreach name $stayed {
    puts "balance_ports: $name stays at [format %.3f [late_arrival $name/CLK]] ns"
  }
  if {![llength $registers]} {
    error "balance_ports: no port register found for $prefix"
  }
}
