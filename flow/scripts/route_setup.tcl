# ==============================================================================
# route_setup.tcl : global route capacity and tie cell spacing
# ==============================================================================

source $::env(CTX_ROOT)/flow/scripts/cell_padding.tcl

# Less of met1 and met2 is offered to the global router, because the cell
# pins crowd them and detailed routing then takes far longer. With 0.6,
# 0.45, 0.2 and 0.15 the 60 um gaps and the strips ran out of tracks and
# routing overflowed over the gather banks, so these are the lower values
# that served a flat block with SRAMs.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
