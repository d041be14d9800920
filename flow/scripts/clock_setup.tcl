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
# Each FIFO word gate drives one buffer beside it, which drives the 34
# flops of the word. A tree below the gate added two buffer levels, so
# gated flops were clocked 0.3 ns after free ones, and the gate alone
# drove the word with a 0.9 ns slew.
set gates 0
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]] || [string match u_*_occ/* [$inst getName]]} {
    continue
  }
  set word_net [[$inst findITerm GCLK] getNet]
  buffer_chain $block $master clock_word_$gates $word_net [$inst getLocation] [$inst getLocation] 1
  incr gates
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

# Clock pins of the registers and SRAMs below a tap, through buffers and
# word gates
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
      if {[string match *clkbuf* $master] && [[$inst findITerm X] getNet] ne "NULL"} {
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
