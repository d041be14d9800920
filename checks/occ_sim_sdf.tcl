# ==============================================================================
# occ_sim_sdf.tcl : one corner's SDF of the routed design
# ==============================================================================

# A session holds one corner alone, because with several corners loaded the
# delays that write_sdf gives would mix.
read_liberty $::env(OCC_LIBERTY)
read_liberty $::env(OCC_MACRO_LIBERTY)
read_verilog $::env(OCC_NETLIST)
link_design  ashtarak_ctx
read_spef    $::env(OCC_SPEF)

# net list for the annotation check
report_parasitic_annotation -report_unannotated

write_sdf -divider / -include_typ -digits 4 -no_timestamp -no_version $::env(OCC_SDF)
puts "OCC-SDF written"
exit
