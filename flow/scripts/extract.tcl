# ==============================================================================
# extract.tcl : parasitics of the routed block at one corner
# ==============================================================================

set corner $::env(CTX_CORNER)

read_db $::env(CTX_HANDOFF_DB)

# ------------------------------------------------------------------------------
# Via resistance
# ------------------------------------------------------------------------------
# The platform's technology LEF gives the cut layers no resistance, and the
# values that the flow's set_layer_rc left in the database differ from the
# kit's (via3 0.38 ohm against 3.41 nominal, via4 0.0058 against 0.38). The
# extraction rules hold none, so each cut layer takes its resistance per cut
# from the kit's nominal technology LEF. The nominal values serve every
# corner, so that these parasitics equal the ones that sign-off times.
set tech    [[ord::get_db] getTech]
set kit_lef [open $::env(CTX_EXTRACT_TLEF)]
set layer   ""
set cut     0
foreach line [split [read $kit_lef] "\n"] {
  if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
    set cut 0
  }
  if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
    set cut 1
  }
  if {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    set tech_layer [$tech findLayer $layer]
    puts [format "via resistance %-6s %8.4f ohm (database %s)" $layer $ohms [$tech_layer getResistance]]
    $tech_layer setResistance $ohms
  }
}
close $kit_lef

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(CTX_EXTRACT_RULES)
write_spef $::env(CTX_EXTRACT_SPEF)
