# ==============================================================================
# clock_delay_chain.tcl : delay chain ahead of one core_clk leaf
# ==============================================================================
# Sourced by checks/clock_report.tcl through CLOCK_SOURCE. The database is
# changed in memory only and never written.

set block  [ord::get_db_block]
set delay  [[ord::get_db] findMaster sky130_fd_sc_hd__clkdlybuf4s50_1]
set stages 8

# ------------------------------------------------------------------------------
# Leaf buffer
# ------------------------------------------------------------------------------
# The first buffer below the core_clk mux that drives register clock pins
# only, and no clock gate
set root ""
foreach inst [$block getInsts] {
  if {[string match u_core_occ/* [$inst getName]] && [string match sky130_fd_sc_hd__mux2_* [[$inst getMaster] getName]]} {
    set root $inst
  }
}
set leaf ""
set nets [list [[$root findITerm X] getNet]]
while {$leaf eq "" && [llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal] || ![regexp {__clkbuf} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    set registers 0
    set others 0
    foreach load [$output getITerms] {
      if {[string match *dlclkp* [[[$load getInst] getMaster] getName]]} {
        incr others
      } elseif {[$load isClocked]} {
        incr registers
      } elseif {[$load isInputSignal]} {
        incr others
      }
    }
    if {$registers && !$others} {
      set leaf $inst
      break
    }
    lappend nets $output
  }
}
if {$leaf eq ""} {
  error "clock_delay_chain: no core_clk leaf buffer found"
}

# ------------------------------------------------------------------------------
# Chain
# ------------------------------------------------------------------------------
set input    [$leaf findITerm A]
set previous [$input getNet]
$input disconnect
for {set stage 0} {$stage < $stages} {incr stage} {
  set cell [odb::dbInst_create $block $delay clock_delay_chain_$stage]
  set net  [odb::dbNet_create $block clock_delay_chain_net_$stage]
  $net setSigType CLOCK
  [$cell findITerm A] connect $previous
  [$cell findITerm X] connect $net
  set previous $net
}
$input connect $previous
puts "clock_delay_chain: $stages delay cells ahead of [$leaf getName]"
