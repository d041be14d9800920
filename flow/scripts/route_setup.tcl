# ==============================================================================
# route_setup.tcl : global route capacity and tie cell spacing
# ==============================================================================

source $::env(CTX_ROOT)/flow/scripts/cell_padding.tcl

# Less of met1 and met2 is offered to the global router, because the cell
# pins crowd them and detailed routing then takes far longer. The placer
# has already run, so it does not inflate cells for these values.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
