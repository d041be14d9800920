# ==============================================================================
# eco_route_probe.tcl : first detailed route iteration on a round's copy
# ==============================================================================

read_db $::env(CTX_ECO_PROBE_DB)
detailed_route {*}$::env(CTX_ECO_PROBE_ARGS)
