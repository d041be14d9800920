# ==============================================================================
# clock_setup.tcl : trunk, tree roots and tree settings before CTS
# ==============================================================================

source $::env(CTX_ROOT)/flow/scripts/cell_padding.tcl
source $::env(CTX_ROOT)/flow/scripts/clock_trunk.tcl

# The platform estimates clock wires on met5, which carries power only here
set_wire_rc -clock -layer met4

# ------------------------------------------------------------------------------
# Trunk wiring
# ------------------------------------------------------------------------------
# The trunk runs on met3 and met4 at twice the width and spacing, which
# lowers its resistance and keeps neighbours off it.
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
foreach trunk_net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$trunk_net getName]
}

# ------------------------------------------------------------------------------
# Tree roots
# ------------------------------------------------------------------------------
# The tree builder is given every net to build, so that it leaves the trunk
# alone. Those are the trunk's end, the link root buffer, the axi mux
# output, and the output of every clock gate below them. The OCC flops hang on the pin clocks
# ahead of the muxes and need no tree.
set tree_nets [list [$net getName] [$link_root getName] \
  [[[[$block findInst u_axi_clock_mux/u_cell] findITerm X] getNet] getName]]

set gates 0
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]] || [string match u_*_occ/* [$inst getName]]} {
    continue
  }
  lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  incr gates
}
puts "clock_setup: [llength $tree_nets] tree roots, $gates of them behind clock gates"

# The trunk alone gets a wiring rule. A rule on the tree's own roots stopped
# timing repair after the tree (ODB-0445) elsewhere. The tree builder reads
# the net names as one string, so they are joined without list quoting.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -clk_nets [join $tree_nets " "]]
