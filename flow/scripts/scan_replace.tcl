# ==============================================================================
# scan_replace.tcl : swap flops for scan flops before placement
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept    0
set enables {}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![regexp {^sky130_fd_sc_hd__(e?df.*)$} $name -> kind]} {
    continue
  }

  # OCC flops run on the raw pin clock and stay out of the chains. The
  # head register of each chain takes scan_in on its data pin and needs no
  # scan mux.
  if {[string match u_core_occ/* [$inst getName]] || [string match u_link_occ/* [$inst getName]]
      || [string match scan_head* [$inst getName]]} {
    incr kept
    continue
  }

  # Plain flops become sdf and enable flops sedf of the same size
  set twin [$db findMaster sky130_fd_sc_hd__s$kind]
  if {$twin eq "NULL"} {
    error "scan_replace: no scan flop for [$inst getName] ($name)"
  }
  set output [$inst findITerm Q]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q_N]
  }
  set data [$output getNet]

  # The scan flop has two more pins, so the instance is made again under
  # its own name with the same connections.
  set instance_name [$inst getName]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && ![$term isSpecial]} {
      lappend nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $instance_name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }

  # Until the chains are stitched, each flop shifts its own output, so
  # that placement and repair see the scan mux.
  [$inst findITerm SCD] connect $data
  lappend enables [$inst findITerm SCE]
  incr swapped
}

puts "scan_replace: $swapped flops swapped for scan flops, $kept OCC and chain head flops kept"
if {$swapped == 0} {
  error "scan_replace: no flop swapped"
}

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------
# The enable reaches every scan flop. Left as one net of that size, each
# buffer that repair inserts recomputes the whole net's Steiner tree, and
# placement stalled for more than ten minutes. So the enable is given two
# levels of inverters, leaves of 32 flops in name order, which keeps a
# module's flops together, and branches of 16 leaves. Inverters are used
# because timing-driven placement first removes every buffer. Placement
# then moves them to their loads and repair sizes them.
proc enable_stage {block master name input} {
  set stage [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$stage findITerm A] connect $input
  [$stage findITerm Y] connect $net
  return $net
}

set enables [lsort -command {apply {{left right} {string compare [[$left getInst] getName] [[$right getInst] getName]}}} $enables]
set leaf_size   32
set branch_size 16
set leaves [expr {int(ceil([llength $enables] / double($leaf_size)))}]
for {set leaf 0} {$leaf < $leaves} {incr leaf} {
  if {$leaf % $branch_size == 0} {
    set branch_net [enable_stage $block sky130_fd_sc_hd__inv_8 scan_enable_branch_[expr {$leaf / $branch_size}] $scan_enable]
  }
  set leaf_net [enable_stage $block sky130_fd_sc_hd__inv_4 scan_enable_leaf_$leaf $branch_net]
  foreach term [lrange $enables [expr {$leaf * $leaf_size}] [expr {($leaf + 1) * $leaf_size - 1}]] {
    $term connect $leaf_net
  }
}
puts "scan_replace: scan enable through [expr {int(ceil($leaves / double($branch_size)))}] branch and $leaves leaf inverters"
