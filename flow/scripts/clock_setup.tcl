# ==============================================================================
# clock_setup.tcl : taps, tree roots and steps after the tree
# ==============================================================================

source $::env(CTX_ROOT)/flow/scripts/cell_padding.tcl
source $::env(CTX_ROOT)/flow/scripts/clock_trunk.tcl

# The platform estimates clock wires on met5, which carries power only here
set_wire_rc -clock -layer met4

# ------------------------------------------------------------------------------
# Trunk wiring
# ------------------------------------------------------------------------------
# The trunks run on met3 and met4 at twice the width and spacing, which
# lowers their resistance and keeps neighbours off them.
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
foreach trunk_net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$trunk_net getName]
}

# ------------------------------------------------------------------------------
# FIFO word gates
# ------------------------------------------------------------------------------
# Each FIFO word gate drives two buffers, each at the centre of half of
# the word's 34 flops. A tree below the gate added two buffer levels, so
# gated flops were clocked 0.3 ns after free ones, and the gate alone
# drove the word with a 0.9 ns slew. One buffer beside the gate for the
# whole word still gave 0.22 ns at the typical corner, over the 0.15 ns
# clock slew limit, because of the wire across the word. The gate is
# sized up to drive both, since a size 1 gate gave them 1.0 ns of slew and
# made its branch the latest of the tree.
set gate_master [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
set gates 0
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]] || [string match u_*_occ/* [$inst getName]]} {
    continue
  }
  $inst swapMaster $gate_master
  set word_net [[$inst findITerm GCLK] getNet]
  set flops [lmap term [$word_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  foreach {half half_flops} [split_groups $flops [expr {([llength $flops] + 1) / 2}] 1000000000 half] {
    set centre [centre_of $half_flops]
    buffer_chain $block $master clock_word_${gates}_$half $word_net $centre $centre 1 $half_flops
  }
  incr gates
}

# ------------------------------------------------------------------------------
# OCC flops
# ------------------------------------------------------------------------------
# The OCC's own flops hang on the pin clock ahead of its gate and mux. They
# get one buffer of their own, so that no register is clocked straight
# from a pin.
foreach {occ pin} {u_core_occ core_clk u_link_occ link_clk} {
  set pin_net [[$block findBTerm $pin] getNet]
  set flops {}
  foreach term [$pin_net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match $occ/* [$inst getName]] && [regexp {__df} [[$inst getMaster] getName]]} {
      lappend flops $term
    }
  }
  set centre [centre_of $flops]
  buffer_chain $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_4] clock_${occ}_flops $pin_net $centre $centre 1 $flops
  puts "clock_setup: [llength $flops] flops of $occ behind their own buffer"
}

# ------------------------------------------------------------------------------
# Tree roots
# ------------------------------------------------------------------------------
# The tree builder is given every net to build, so that it leaves the trunks
# and the gate taps alone. Those are the group taps of both domains and the
# axi mux output. The OCC flops hang on the pin clocks ahead of the muxes
# and need no tree.
set tree_nets [list [[[[$block findInst u_axi_clock_mux/u_cell] findITerm X] getNet] getName]]
foreach tap_net [concat $core_group_nets $link_group_nets] {
  lappend tree_nets [$tap_net getName]
}
puts "clock_setup: [llength $tree_nets] tree roots, $gates word gates each with one buffer"

# The trunks alone get a wiring rule. A rule on the tree's own roots stopped
# timing repair after the tree (ODB-0445) elsewhere. The tree builder reads
# the net names as one string, so they are joined without list quoting.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -clk_nets [join $tree_nets " "]]

# ------------------------------------------------------------------------------
# SRAM clock pins, after the tree
# ------------------------------------------------------------------------------
# Each SRAM clock pin joins the output net of the nearest leaf buffer of the
# core tree that clocks registers.
proc hang_macro_clocks {} {
  set block [ord::get_db_block]
  set leaves {}
  set nets [list [[[occ_mux $block u_core_occ] findITerm X] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {![string match *clkbuf* [[$inst getMaster] getName]]} {
        continue
      }

      # Dummy loads have no output net
      set out [[$inst findITerm X] getNet]
      if {$out eq "NULL"} {
        continue
      }
      lappend nets $out
      foreach load [$out getITerms] {
        if {[$load isClocked] && ![string match *dlclkp* [[[$load getInst] getMaster] getName]]} {
          lappend leaves $inst
          break
        }
      }
    }
  }

  foreach pin $::macro_clock_pins {
    lassign $pin name pin_name
    set term [[$block findInst $name] findITerm $pin_name]
    lassign [$term getAvgXY] found x y
    set nearest ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $leaf
        set nearest_distance $distance
      }
    }
    $term connect [[$nearest findITerm X] getNet]
  }
  puts "hang_macro_clocks: [llength $::macro_clock_pins] SRAM clock pins on [llength $leaves] leaves"
}

# ------------------------------------------------------------------------------
# Leaf split, after the tree
# ------------------------------------------------------------------------------
# The clock pin slew limit is 0.15 ns at the typical corner, which a
# clkbuf_16 meets up to about 0.14 pF. Leaves of scattered registers
# reached 0.4 ns over 900 um. A leaf whose load, estimated as 2 fF a pin
# and 0.25 fF a micron of its box's half perimeter, is over the limit is
# cut in halves across its longer side until each part is within it, and
# each part gets a buffer at its centre.
proc leaf_load {terms} {
  set xs [lmap term $terms {lindex [[$term getInst] getLocation] 0}]
  set ys [lmap term $terms {lindex [[$term getInst] getLocation] 1}]
  set perimeter [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {2.0 * [llength $terms] + 0.25 * [ord::dbu_to_microns $perimeter]}]
}

proc leaf_parts {terms limit} {
  if {[llength $terms] == 1 || [leaf_load $terms] <= $limit} {
    return [list $terms]
  }
  set xs [lmap term $terms {lindex [[$term getInst] getLocation] 0}]
  set ys [lmap term $terms {lindex [[$term getInst] getLocation] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $terms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_parts [lrange $sorted 0 [expr {$half - 1}]] $limit] [leaf_parts [lrange $sorted $half end] $limit]]
}

proc split_leaves {limit} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
  set leaves {}
  foreach net [$block getNets] {
    set driver ""
    set sinks {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } elseif {[$term isClocked] && ![[[$term getInst] getMaster] isBlock]} {
        lappend sinks $term
      }
    }
    if {$driver ne "" && [regexp {__clk(dly)?buf} [[$driver getMaster] getName]] && [llength $sinks] && [leaf_load $sinks] > $limit} {
      lappend leaves [list $net $sinks]
    }
  }

  set parts 0
  foreach leaf $leaves {
    lassign $leaf net sinks
    foreach part [leaf_parts $sinks $limit] {
      set centre [centre_of $part]
      buffer_chain $block $master clock_leaf_$parts $net $centre $centre 1 $part
      incr parts
    }
  }
  puts "split_leaves: [llength $leaves] leaves over $limit fF in $parts parts"
}

# ------------------------------------------------------------------------------
# Tap balance, after the tree
# ------------------------------------------------------------------------------
# Latest arrival at a pin of a rising clock edge at the slow corner, in ns
proc latest_arrival {name} {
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

# Clock pins of the registers and SRAMs below a tap, through buffers, delay
# cells and word gates
proc tap_sinks {tap} {
  set sinks {}
  set nets [list [[$tap findITerm X] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__clk(dly)?buf} $master] && [[$inst findITerm X] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm X] getNet]
      } elseif {[string match *dlclkp* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[$term isClocked] || [[$inst getMaster] isBlock]} {
        lappend sinks "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Each tap whose sinks are clocked earlier than those of the latest tap of
# its domain gets delay cells ahead of it, in two rounds. The trees differ
# by the length of the tap wire and by a level where the tree builder adds
# one. The delays are those seen at ss with the trunk's slew, and a cell
# may overshoot by 0.08 ns, since the smallest step is 0.28 ns.
proc balance_taps {pattern} {
  set block [ord::get_db_block]
  set cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 1.00
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.65
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.51
    sky130_fd_sc_hd__clkbuf_2        0.28
  }
  set inserted 0
  foreach round {1 2} {
    # Arrivals are found by a full timing update
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    set latest {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && ![string match *_delay_* [$inst getName]]} {
        dict set latest $inst [tcl::mathfunc::max {*}[lmap pin [tap_sinks $inst] {latest_arrival $pin}]]
      }
    }
    set target   [tcl::mathfunc::max {*}[dict values $latest]]
    set earliest [tcl::mathfunc::min {*}[dict values $latest]]
    puts [format "balance_taps: round %d, %s latest sinks from %.3f to %.3f ns" $round $pattern $earliest $target]

    dict for {tap time} $latest {
      set deficit [expr {$target - $time}]
      foreach {name delay} $cells {
        while {$delay <= $deficit + 0.08} {
          set input [$tap findITerm A]
          buffer_chain $block [[ord::get_db] findMaster $name] [$tap getName]_delay_$inserted [$input getNet] \
            [$tap getLocation] [$tap getLocation] 1 [list $input]
          set deficit [expr {$deficit - $delay}]
          incr inserted
        }
      }
    }
  }
  puts "balance_taps: $inserted delay cells ahead of $pattern"
}

# ------------------------------------------------------------------------------
# axi tree balance, after the tree
# ------------------------------------------------------------------------------
# axi_clk is core_clk divided outside the block and in phase at the pins, so
# the axi tree must clock its registers at the core_clk mean arrival. Its
# own tree is short, and the difference is made up by cells between the
# axi mux and the tree, in two rounds as for the taps.
proc mean_arrival {sinks} {
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [latest_arrival $pin]}]
  }
  return [expr {$total / [llength $sinks]}]
}

proc balance_axi {} {
  set block [ord::get_db_block]
  set cells {
    sky130_fd_sc_hd__clkdlybuf4s50_1 1.00
    sky130_fd_sc_hd__clkdlybuf4s25_1 0.65
    sky130_fd_sc_hd__clkdlybuf4s15_1 0.51
    sky130_fd_sc_hd__clkbuf_2        0.28
  }
  set axi_mux  [$block findInst u_axi_clock_mux/u_cell]
  set core_mux [occ_mux $block u_core_occ]
  set inserted 0
  foreach round {1 2} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max

    set core_mean [mean_arrival [tap_sinks $core_mux]]
    set axi_mean  [mean_arrival [tap_sinks $axi_mux]]
    puts [format "balance_axi: round %d, mean arrival core %.3f ns, axi %.3f ns" $round $core_mean $axi_mean]

    set deficit [expr {$core_mean - $axi_mean}]
    foreach {name delay} $cells {
      while {$delay <= $deficit + 0.08} {
        buffer_chain $block [[ord::get_db] findMaster $name] clock_axi_delay_$inserted [[$axi_mux findITerm X] getNet] \
          [$axi_mux getLocation] [$axi_mux getLocation] 1
        set deficit [expr {$deficit - $delay}]
        incr inserted
      }
    }
  }
  puts "balance_axi: $inserted delay cells after the axi mux"
}
