# ==============================================================================
# scan_replace.tcl : swap flops for scan flops before placement
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept    0

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {![string match sky130_fd_sc_hd__df* $name]} {
    continue
  }

  # OCC flops run on the raw pin clock and stay out of the chains
  if {[string match u_core_occ/* [$inst getName]] || [string match u_link_occ/* [$inst getName]]} {
    incr kept
    continue
  }

  set twin [$db findMaster [regsub {^sky130_fd_sc_hd__df} $name sky130_fd_sc_hd__sdf]]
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

  # Until the chains are stitched, each flop shifts its own output and
  # the enable comes straight from the pin, so that placement and repair
  # see the scan mux and the enable tree.
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect $data
  incr swapped
}

puts "scan_replace: $swapped flops swapped for scan flops, $kept OCC flops kept"
if {$swapped == 0} {
  error "scan_replace: no flop swapped"
}
