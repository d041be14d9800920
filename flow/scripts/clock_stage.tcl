# ==============================================================================
# clock_stage.tcl : scripted clock trees and repair after them
# ==============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(CTX_ROOT)/flow/scripts/cell_padding.tcl
source $::env(CTX_ROOT)/flow/scripts/clock_tree.tcl

proc find_mux {pattern} {
  set found [lmap inst [$::block getInsts] {expr {[string match $pattern [$inst getName]] && \
    [string match sky130_fd_sc_hd__mux2_* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    error "clock_stage: [llength $found] clock muxes match $pattern, one expected"
  }
  return [lindex $found 0]
}

# ------------------------------------------------------------------------------
# OCC and axi clock cells
# ------------------------------------------------------------------------------
# The OCC gate and the muxes drive one inverter each, and at size 1 the
# gate alone took 0.3 ns at ss.
foreach inst [$block getInsts] {
  if {[string match u_*_occ/* [$inst getName]] && [string match *dlclkp* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
  }
}
set muxes [dict create core [find_mux u_core_occ/*] link [find_mux u_link_occ/*] axi [find_mux u_axi_clock_mux/*]]
dict for {domain mux} $muxes {
  $mux swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__mux2_8]
}

# The OCC flops hang on the pin clock ahead of the gate and get a buffer
# of their own, so that no register is clocked straight from a pin.
foreach {occ pin} {u_core_occ core_clk u_link_occ link_clk} {
  set pin_net [[$block findBTerm $pin] getNet]
  set flops [lmap term [$pin_net getITerms] {expr {[$term isInputSignal] && [string match $occ/* [[$term getInst] getName]] && \
    [regexp {__df} [[[$term getInst] getMaster] getName]] ? [list {*}[term_xy $term] $term] : [continue]}}]
  lassign [centroid $flops] x y
  move_terms [lmap item $flops {lindex $item 2}] [new_cell clkbuf_4 clock_${occ}_flops $x $y $pin_net]
  puts "clock_stage: [llength $flops] flops of $occ behind their own buffer"
}

# ------------------------------------------------------------------------------
# scan_clk to the link OCC
# ------------------------------------------------------------------------------
# The link OCC stands at link_clk in the north-west corner, 1.7 mm from the
# scan_clk pin. Inverter pairs carry scan_clk there as a clock net.
set scan_net [[$block findBTerm scan_clk] getNet]
set scan_box [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]
set scan_at [list [expr {([$scan_box xMin] + [$scan_box xMax]) / 2}] [expr {[$scan_box yMin] - [um 15]}]]
set link_scan [[dict get $muxes link] findITerm A1]
set link_at [term_xy $link_scan]
set scan_stages [expr {int(ceil(double([distance $scan_at $link_at]) / [um 900.0]))}]
set scan_stages [expr {$scan_stages + $scan_stages % 2}]
set net $scan_net
lassign $scan_at x y
for {set index 0} {$index < $scan_stages} {incr index} {
  set share [expr {double($index) / $scan_stages}]
  set net [new_cell clkinv_16 clock_scan_link_$index [expr {int($x + $share * ([lindex $link_at 0] - $x))}] \
    [expr {int($y + $share * ([lindex $link_at 1] - $y))}] $net]
}
move_terms [list $link_scan] $net
puts "clock_stage: scan_clk to the link OCC through $scan_stages inverters"

# ------------------------------------------------------------------------------
# Domain trees
# ------------------------------------------------------------------------------
# core_clk taps at the die centre, the others at the centre of their loads
set die [$block getDieArea]
foreach domain {core link axi} {
  set root_net [[[dict get $muxes $domain] findITerm X] getNet]
  if {$domain eq "core"} {
    set centre [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
  } else {
    set centre [centroid [lmap term [$root_net getITerms] {expr {[$term isInputSignal] ? [term_xy $term] : [continue]}}]]
  }
  domain_tree clock_$domain $root_net $centre
}

# ------------------------------------------------------------------------------
# Trunk wiring
# ------------------------------------------------------------------------------
# The root, trunk, tap and scan_clk wires run on met3 and met4 at twice the width
# and spacing, which lowers their resistance and keeps neighbours off them.
# Without the rule the global router laid two core root nets on met1 and
# met2 in the gap between gather banks 1 and 2 (probe Q13).
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
set trunk_nets 0
foreach net [$block getNets] {
  if {[regexp {^clock_(core|link|axi)_(root|trunk|tap|gate_tap)_\d+_net$|^clock_scan_link_\d+_net$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "clock_stage: $trunk_nets root, trunk and tap nets with the trunk wiring rule"

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# ------------------------------------------------------------------------------
# Tap sizes
# ------------------------------------------------------------------------------
# Sized against the functional mode at the slow corner, with clock wires
# estimated on met3, the lower of the two clock layers
set ::clock_tree_built 1
read_sdc $::env(CTX_ROOT)/constraints/ashtarak_ctx_func.sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer met3
size_taps clock_core
size_taps clock_link
pad_taps clock_link $pad_early
pad_taps clock_core $core_pad_early
balance_axi [dict get $muxes core] [dict get $muxes axi]
foreach {domain pattern} {link {^link_(rx|tx)\d_} core {^vec_(in|out)_}} {
  balance_ports clock_$domain [dict get $muxes $domain] \
    [lmap bterm [$block getBTerms] {expr {[regexp $pattern [$bterm getName]] ? [$bterm getName] : [continue]}}]
}

# ------------------------------------------------------------------------------
# Diodes on the long clock wires
# ------------------------------------------------------------------------------
# The flow's antenna repair after detailed routing gives a net over the
# ratio a diode and routes it again, globally and in detail, in the
# finished layout. In run S10 it did so to the tap wire
# clock_core_tap_28_net (ANTENNA_1804): the global route had taken it
# through the first gap of the gather row (1,751 um of pin box), and its
# new route took the third gap and 4,134 um, which left the region
# inverter's input at 0.932 ns of slew at ss and the region 0.636 ns late
# (probe Q8). Which net it hits is chance: with a ratio margin on the
# repair at global route (trials S19, S20) 83 and 89 nets still broke the
# ratio after detailed routing, and tap wires 27 and 34 took the long way.
# So every sink of a clock net on the wide rule whose pins span over
# CTX_CLOCK_DIODE_BOX um gets a diode beside it here, before any routing,
# and the repairs after this stage see its load (about 1 fF on a wire of
# 0.3 to 0.6 pF).
set diode_master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
if {$diode_master eq "NULL"} {
  error "clock_stage: no diode cell sky130_fd_sc_hd__diode_2"
}
set clock_diodes 0
set clock_diode_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    lassign [term_xy $term] x y
    lappend xs $x
    lappend ys $y
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span <= [um $::env(CTX_CLOCK_DIODE_BOX)]} {
    continue
  }
  incr clock_diode_nets
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master clock_diode_$clock_diodes]
    $diode setLocation {*}[[$term getInst] getLocation]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    incr clock_diodes
  }
}
if {!$clock_diode_nets} {
  error "clock_stage: no clock net on the wide rule spans over $::env(CTX_CLOCK_DIODE_BOX) um"
}
puts "clock_stage: $clock_diodes diodes on $clock_diode_nets clock nets on the wide rule"
detailed_placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which the SDC finds
# once the tree is built, so the flow's SDC is read again first.
if {[info exists ::env(CTX_TREE_ONLY)]} {
  write_db $::env(RESULTS_DIR)/4_trial.odb
} else {
  read_sdc $::env(CTX_FLOW_SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_timing_helper

  detailed_placement
  check_placement -verbose
  source $::env(CTX_ROOT)/flow/scripts/supply_connect.tcl
  estimate_parasitics -placement
  report_worst_slack -max
  report_worst_slack -min

  orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
  orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
  orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
}
